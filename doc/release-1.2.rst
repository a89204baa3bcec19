.. ---------------------------------------------------------------------------
.. release-1.2.rst    release notes of Nemunas-WB 1.2
.. ---------------------------------------------------------------------------

============================
Nemunas-WB Release 1.2
============================

1 Release
=========

Release 1.2 of Nemunas-WB is commit ``a2fb9e8``. ``make signoff`` ran once
from a clean clone of that commit, with an empty build folder, on
2026-12-21 from 10:25 to 12:17 UTC, with sign-off 1.6d, and ended with
``signoff: every step passed``. The top's sign-off in that run was given ``--record``
(``make signoff TOP_SIGNOFF_CHECKS='... --record'``), since the new layout
moves the figures that sign-off's record check compares with
``runs/signoff.csv``; it wrote them there instead of comparing, and the file
was committed from that run. Every figure and verdict that the run printed
was compared with the README, which gives them with that run as their
source (*Run 2026-12-21: release 1.2, whole sign-off*).

2 What changed since 1.1
========================

Release 1.1 (commit ``2dec6cf``, *Nemunas-WB Release 1.1*) stands as it
was signed off. Release 1.2 keeps the RTL, the constraints, the slice and
its views, and changes the top's layout flow:

- Setup repair ahead of routing reads the signal wires 1.3 times as
  resistive and 1.45 times as capacitive as the placement estimate, the
  ratios that the global routes had shown; design repair keeps the plain
  estimate. The first global route lands at -167.1 ps against -366.1 ps.
- Inputs that still miss setup after the repair on the global routes get a
  tap from a net nearer their root, within 60 um, as scan inputs already
  did.
- The routed top holds 73,882 cells against 88,047: 36,284 setup repair
  buffers against 46,879 and 3,779 design repair buffers against 7,635
  (*Run 2026-12-21: top, setup repair for the routed wires, late taps*).

The slice's final DEF is byte for byte that of releases 1.0 and 1.1.

3 What is signed off
====================

``wb_slice`` is signed off: SIGNOFF PASS with 29 checks passed. Its figures are
those of release 1.0: setup +42.6 ps at SS and hold +3.7 ps at FF in every
mode, 16,549 placed cells on 120.366 x 61.020 um, 19.48 mW on the workload
at TT, and a static drop of 0.30% (VDD) and 0.41% (VSS) against 0.6%.

4 What is not signed off
========================

``nemunas_wb`` is not signed off. Its run gave SIGNOFF PARTIAL with 25
checks passed and none failed or open, among them slack (99 of 99 items,
every mode at SS, TT and FF: setup 0 ps, output setup +62.7 ps, hold
+1.9 ps), electrical (worst slew 0.207 ns), ir (1.49% on VDD and 1.32% on
VSS against 1.8%, estimates on 1.2 mW a macro), routing, drc, lvs, power
(219.8 mW on the workload at TT, against 240.4 mW in release 1.1), grid and
levels. Its record check wrote the figures rather than comparing them, as
said in section 1.

The four checks that ``make signoff`` leaves out, clocks, sdc, constrained
and exceptions, stand in ``signoff/pending`` as a limit of the sign-off
command itself: a run of the whole configuration audits two modes at a
time, some seven hours. On the same final DEF, in a working build of the
same commit, ``make -j5 audit-top`` passed clocks in every mode and every
item of the other three that one mode decides, and failed only the items
that judge across modes, which a one-mode copy fails by construction;
``make early-final-top`` passed sdc, constrained and exceptions in all modes
at once with ideal clocks; and ``make clocks-top`` passed in every mode at
SS, TT and FF in the release run (*Run 2026-12-21: release 1.2, whole
sign-off*, section 4).

The project's own checks of the routed netlists all passed in the same run:
scan shift through all 136 chains of the top and 16 of the slice, with
swapped, open and shortened chains found when planted; MBIST on all 72
macros, with a planted fault in one macro of each slice read as its own bit
through the TAP; the four-state reset run; the threshold mix (9.7% SLVT on
the whole die); flat timing with the slices' netlists in all five modes;
the top's drop with each slice's current spread over its pins (``make
ir-top``, 1.53% and 1.41%); and the floorplan and clock checks.

5 Known limits
==============

- Size: the top holds 73,882 cells against a plan of 28,000 (206,274 on
  the whole die against about 194,000), most of them repeaters on the
  spine's long buses (36,284) and hold cells on the return-stream inputs
  (8,710).
- Timing margin: the flow ends at 0 ps of setup in its own timing, and
  sign-off's slack check passes at 0 ps; the first global route lands
  167 ps short of the tree stage, which the repairs on the global routes and
  in the ECO recover.
- Estimates: every power and drop figure rests on 1.2 mW a macro, and every
  timing figure through a macro on its typical-only view scaled to SS and
  FF.
- Macros have no layout, so they are in neither DRC nor LVS; the kit has no
  antenna rules, and no antenna check was made.
