.. ---------------------------------------------------------------------------
.. release-1.0.rst    release notes of Nemunas-WB 1.0
.. ---------------------------------------------------------------------------

============================
Nemunas-WB Release 1.0
============================

1 Release
=========

Release 1.0 of Nemunas-WB is commit ``e5e7943``. ``make signoff`` ran once
from a clean clone of that commit, with an empty build folder, on
2026-12-21 from 02:27 to 04:06 UTC, with sign-off 1.6d, and ended with
``signoff: every step passed``. Every figure and verdict that it printed
was compared with the README, which gives them with that run as their
source (*Run 2026-12-21: release 1.0, whole sign-off*). The layout,
``make handoff`` and ``make handoff-check`` of the same clone give the
hand-off views described in *Nemunas-WB Integration Notes*.

Release 1.1 (commit ``2dec6cf``, *Nemunas-WB Release 1.1*) keeps this
layout and changes the slice's abstract, after which sign-off's drop check
of the top passes.

2 What is signed off
====================

``wb_slice``, the hardened slice, is signed off: SIGNOFF PASS with 29
checks passed (frozen, antenna, rebuilt, levels and faults had nothing to
judge). Its figures: setup +42.6 ps at SS, hold +3.7 ps at FF in every
mode; 16,549 placed cells on 120.366 x 61.020 um; 19.48 mW on the
workload at TT; static drop 0.30% (VDD) and 0.41% (VSS), against 0.6%.

3 What is not signed off
========================

``nemunas_wb``, the top, is not signed off. Its run gave SIGNOFF PARTIAL
with 25 checks passed, among them slack (99 of 99 items, every mode at SS,
TT and FF: setup 0 ps, output setup +56.8 ps, hold +2.9 ps), electrical,
routing, drc, lvs, power, grid and levels. Five items stand in
``signoff/pending``, each as a limit of the sign-off command itself, with a
check of the project's own in its place:

=================================  ==========================================  ==========================================
Item                               Sign-off                                    Own check, release run
=================================  ==========================================  ==========================================
ir, drop/VDD and drop/VSS          open: 2.49% and 2.43% against 1.8%, at      ``make ir-top``: 1.53% and 1.67%, pass;
                                   the slices' centres, where the solver       the top's own worst pins read 1.51% and
                                   takes each slice's current                  1.48% in sign-off's run
clocks, sdc, constrained,          not run: the whole configuration's          ``make clocks-top``: pass in every mode
exceptions                         timing audit takes some seven hours         at SS, TT and FF; ``make -j5
                                                                               audit-top`` and ``make
                                                                               early-final-top`` (section 4)
=================================  ==========================================  ==========================================

The project's own checks of the routed netlists all passed in the same run:
scan shift through all 136 chains of the top and 16 of the slice, with
swapped, open and shortened chains found when planted; MBIST on all 72
macros, with a planted fault in one macro of each slice read as its own bit
through the TAP; the four-state reset run; the threshold mix (11.2% SLVT on
the whole die); flat timing with the slices' netlists in all five modes; and
the floorplan checks of both levels.

4 The timing audits
===================

Since ``make signoff`` leaves the four audits out, they were judged on the
same layout by the stand-ins: ``make -j5 audit-top`` (each mode alone in a
copy of the top's configuration) passed clocks in every mode and every
item of sdc, constrained and exceptions that one mode decides, and failed
only the items that judge across modes, which a one-mode copy fails by
construction; ``make early-final-top`` (all modes at once, ideal clocks)
passed sdc (48 items), constrained (40) and exceptions (3). A run of the
whole configuration was tried and stopped: it audits two modes at a time,
some seven hours (*Run 2026-12-21: release 1.0, whole sign-off*, sections 4
to 6).

5 Known limits
==============

Beyond the items above, the release keeps these limits (figures from the
release run unless another run is named):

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
