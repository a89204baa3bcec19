.. ---------------------------------------------------------------------------
.. release-1.1.rst    release notes of Nemunas-WB 1.1
.. ---------------------------------------------------------------------------

============================
Nemunas-WB Release 1.1
============================

1 Release
=========

Release 1.1 of Nemunas-WB is commit ``2dec6cf``. ``make signoff`` ran once
from a clean clone of that commit, with an empty build folder, on
2026-12-21 from 05:28 to 07:27 UTC, with sign-off 1.6d, and ended with
``signoff: every step passed``. Every figure and verdict that it printed was compared with the
README, which gives them with that run as their source (*Run 2026-12-21:
release 1.1, whole sign-off*).

2 What changed since 1.0
========================

Release 1.0 (commit ``e5e7943``, *Nemunas-WB Release 1.0*) stands as it
was signed off. Release 1.1 changes one view and no layout:

- The slice's LEF abstract writes each of its 22 M6 supply shapes as 13
  abutting pieces of up to 10 um, the same metal, cut midway between the
  top's M7 straps. Sign-off's drop analysis of the top takes a hardened
  block's current at the centre of each supply shape, so with one shape a
  strap each slice's current entered at its centre line and the top read
  2.49% on VDD and 2.43% on VSS there; it now reads 1.50% and 1.52%, at
  the top's own cells. The final DEFs of both levels are byte for byte
  those of release 1.0.
- The two ``ir`` rows left ``signoff/pending``.

3 What is signed off
====================

``wb_slice`` is signed off: SIGNOFF PASS with 29 checks passed. Its figures are
those of release 1.0: setup +42.6 ps at SS and hold +3.7 ps at FF in every
mode, 16,549 placed cells on 120.366 x 61.020 um, 19.48 mW on the workload
at TT, and a static drop of 0.30% (VDD) and 0.41% (VSS) against 0.6%.

4 What is not signed off
========================

``nemunas_wb`` is not signed off. Its run gave SIGNOFF PARTIAL with 26
checks passed and none failed or open, among them slack (99 of 99 items,
every mode at SS, TT and FF: setup 0 ps, output setup +56.8 ps, hold
+2.9 ps), electrical (worst slew 0.208 ns), ir (1.50% on VDD and 1.52% on
VSS against 1.8%, estimates on 1.2 mW a macro), routing, drc, lvs, power,
grid and levels.

The four checks that ``make signoff`` leaves out, clocks, sdc, constrained
and exceptions, stand in ``signoff/pending`` as a limit of the sign-off
command itself: a run of the whole configuration audits two modes at a
time, some seven hours. On the same final DEF, ``make -j5 audit-top``
passed clocks in every mode and every item of the other three that one mode
decides, and failed only the items that judge across modes, which a
one-mode copy fails by construction; ``make early-final-top`` passed sdc,
constrained and exceptions in all modes at once with ideal clocks; and
``make clocks-top`` passed in every mode at SS, TT and FF (*Run
2026-12-21: release 1.0, whole sign-off*, sections 4 to 6).

The project's own checks of the routed netlists all passed in the same run:
scan shift through all 136 chains of the top and 16 of the slice, with
swapped, open and shortened chains found when planted; MBIST on all 72
macros, with a planted fault in one macro of each slice read as its own bit
through the TAP; the four-state reset run; the threshold mix (11.2% SLVT on
the whole die); flat timing with the slices' netlists in all five modes;
the top's drop with each slice's current spread over its pins (``make
ir-top``, 1.53% and 1.67%); and the floorplan and clock checks.

5 Known limits
==============

- Size: the top holds 88,047 cells against a plan of 28,000 (220,439 on
  the whole die against about 194,000), most of them repeaters on the
  spine's long buses (46,879) and hold cells on the return-stream inputs
  (8,449).
- Timing margin: the flow ends at 0 ps of setup in its own timing, and
  sign-off's slack check passes at 0 ps; the first global route lands
  366 ps short of the estimates, which the repairs on the global routes and
  in the ECO recover.
- Estimates: every power and drop figure rests on 1.2 mW a macro, and every
  timing figure through a macro on its typical-only view scaled to SS and
  FF.
- Macros have no layout, so they are in neither DRC nor LVS; the kit has no
  antenna rules, and no antenna check was made.
