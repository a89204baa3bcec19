.. ---------------------------------------------------------------------------
.. release-1.3.rst    release notes of Nemunas-WB 1.3
.. ---------------------------------------------------------------------------

============================
Nemunas-WB Release 1.3
============================

1 Release
=========

Release 1.3 of Nemunas-WB is tagged ``v1.3``. ``make signoff`` ran once
from a clean clone of commit ``6a5ea96``, with an empty build folder, from
2026-12-21 23:10 to 2026-12-22 01:50 UTC (2 h 40 min), with sign-off 1.6d and no
``--record``, and ended with ``signoff: every step passed``. The commits
from ``6a5ea96`` to the tag change documents and records only. Every
figure and verdict that the run printed was compared with the README,
which gives them with that run as their source (*Run 2026-12-21: release
1.3, whole sign-off*).

2 What changed since 1.2
========================

Release 1.2 (commit ``a2fb9e8``, *Nemunas-WB Release 1.2*) stands as it was
signed off. Release 1.3 keeps the RTL (frozen at ``e2d6f13``), the
constraints and the slice, and takes the top's layout of commit
``0ed9008``:

- The top's flow puts the hold delay of each return-stream input once at
  the input's fork, pads only the hold ends that miss, and sizes cells
  without buffering in the repair on the global routes: 70,113 cells
  against 73,882, with 5,154 hold cells against 8,710 (*Run 2026-12-21:
  top, hold delay at the input forks, repair on the routes*).
- ``make signoff`` runs the top's whole sign-off configuration in one run,
  the four timing audits (clocks, sdc, constrained, exceptions) included,
  which release 1.2 left pending.
- The hand-off views agree with sign-off. The timing models, the SPEF and
  flat timing take a second extraction of each routed level by the open
  extractor with the kit's rules and via resistances, which equals
  sign-off's; the layout tool's own, which gave a median 9% more
  capacitance a net, made the SS model fail the hand-off check on two scan
  outputs (*Run 2026-12-21: extraction of the routed top against
  sign-off's*).
- The hand-off SDCs are plain files, one a mode and corner, with each port
  budget's reference register written out as sign-off's helper picks it;
  ``make handoff-sdc-check`` shows that they time every port as the
  project's SDCs do.
- ``make signoff`` builds the hand-off folder of both levels and runs its
  checks. The project's own clock check, which stood in for sign-off's
  clocks check, was removed.

The final DEFs are those of the layout of commit ``0ed9008``: SHA-256
prefixes ``14530abccba8b164`` (top) and ``f58e35cb23b71272`` (slice, as in
releases 1.0 to 1.2).

3 What is signed off
====================

Both levels are signed off.

``wb_slice``: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt,
levels and faults had nothing to judge). Setup +42.6 ps at SS and hold
+3.7 ps at FF in every mode, 16,549 placed cells on 120.366 x 61.020 um,
19.48 mW on the workload at TT, and a static drop of 0.30% (VDD) and 0.41%
(VSS) against 0.6%.

``nemunas_wb``: SIGNOFF PASS, 30 checks passed in one run of the whole
configuration (frozen, antenna, rebuilt and faults had nothing to judge),
its record check comparing 17 of 17 figures with ``runs/signoff.csv``
within 2%. Among them: slack (99 of 99 items, every mode at SS, TT and FF:
setup 0 ps, hold +1.6 ps), clocks (34 of 34: clock-pin slew 46.0 ps at TT,
port registers within 10.6 ps of the mean at SS in func), sdc (48 of 48),
constrained (40 of 40), exceptions (3 of 3), electrical (31 of 31), ir
(1.46% on VDD and 1.275% on VSS against 1.8%, estimates on 1.2 mW a macro),
power (219.8 mW on the workload at TT), routing, drc, lvs, levels and
goals. The top holds 70,113 cells on 535.464 x 203.580 um.

The project's own checks of the routed netlists passed in the same run:
the top's drop with each slice's current spread over its pins (``make
ir-top``, 1.44% and 1.37%); scan shift through all 136 chains of the top
(283 to 291 bits, within 1.4%) and 16 of the slice, with swapped, open and
shortened chains found when planted; MBIST on all 72 macros, with a planted
fault in one macro of each slice read as its own bit through the TAP; the
four-state reset run (93 outputs known); the threshold mix (27.8% SLVT in
the top's own cells, 9.8% on the whole die of 202,505 cells); flat timing
on the kit-rule extraction of both levels in all five modes (setup -0.0 ps
at SS, hold +1.7 ps at FF); the floorplan checks of both levels; and the
hand-off folder of both levels with its checks: ``make handoff-check``
(the abstract, and the timing models at SS, TT and FF against the port
slacks of the top's sign-off in that run, 0 faults each) and ``make
handoff-sdc-check`` (27 of 27 mode and corner comparisons, the largest
difference 0.00 ps).

4 What is not signed off
========================

Nothing that the sign-off command judges is open, and ``signoff/pending``
is empty. The project's own limits are listed below.

- The slice's timing views, which the top's layout and sign-off read, come
  from the layout tool's extraction. From the kit-rule extraction some arcs
  move by up to 25 ps (``bank_data`` clock-to-output +21.7 ps at SS). Flat
  timing of the top on the kit-rule extraction of both levels passes (setup
  -0.0 ps at SS, hold +1.7 ps at FF); a top laid out against such views
  missed it by 0.6 ps, so the move waits for a release that lays the top out
  again.
- Size: the top holds 70,113 cells against a plan of 28,000 (202,505 on the
  whole die against about 194,000), most of them repeaters on the spine's
  long buses and 5,154 hold cells on the return-stream inputs.
- Timing margin: the flow ends at 0 ps of setup in its own timing, and
  sign-off's slack check passes at 0 ps.
- Estimates: every power and drop figure rests on 1.2 mW a macro, and every
  timing figure through a macro on its typical-only view scaled to SS and
  FF.
- Macros have no layout, so they are in neither DRC nor LVS; the kit has no
  antenna rules, and no antenna check was made.
