.. ---------------------------------------------------------------------------
.. 2026-12-20-top-signoff-closed.rst    whole sign-off of the closed top
.. ---------------------------------------------------------------------------

==================================================
Run 2026-12-20: top, sign-off of the closed layout
==================================================

1 Verdict
=========

The top of *Run 2026-12-20: top, closure* was signed off whole at commit
``ab19d5f`` (``signoff run signoff/nemunas_wb.toml --record -j 8``), after
the slice's own whole run at the same commit had given SIGNOFF PASS. The
layout is ``build/nemunas_wb/6_final.def`` with its GDS merged with the
slice's, and the slices are timed by the views of the routed slice. The run
was stopped after two hours with no verdict. 19 checks had passed, among
them slack in every mode at SS and FF, and its timing audits (clocks, sdc,
constrained, exceptions) were at 533 of the top's 10,703 ports in func and
mbist at SS, about 4.5 s a port, which is some 13 hours a mode (a misreading
of the stopped run's log: the audit costs 0.3 to 0.4 s a search from an
input port, some 60 to 90 minutes a mode, as *Run 2026-12-20: top, cost of
sign-off's timing audit* measured). The drop,
routing and electrical checks waited behind them. Electrical and the drop
were run alone (section 2), and routing was not run.

The checks that had reported are listed below::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  gatesim      22 of 22 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 648 s
   PASS  placement    4 of 4 items passed, 1227 s
   PASS  crossings    16 of 16 items passed, 1878 s
   PASS  grid         7 of 7 items passed, 2034 s
   PASS  lvs          7 of 7 items passed, 2493 s
   PASS  macros       7 of 7 items passed, 2509 s
   PASS  drc          3 of 3 items passed, 3432 s
   PASS  parasitics   3 of 3 items passed, 3909 s
   PASS  slack        99 of 99 items passed, 3915 s
   PASS  corners      20 of 20 items passed, 3915 s
   PASS  power        3 of 3 items passed, 4003 s

The worst slacks in ps from the slack check's reports are listed below,
setup and output setup at SS, hold and output hold at FF.

=========  ======  ======  =============  ===========
Mode       Setup   Hold    Output setup   Output hold
=========  ======  ======  =============  ===========
func       +63.3   +1.8    +34.5          +31.0
mbist      +63.3   +1.8    +34.5          +31.0
tap        +63.3   +1.8    +34.5          +31.0
capture    +63.3   +1.8    +38.4          +28.9
shift      +870.1  +1.8    +6,363.5       +28.9
=========  ======  ======  =============  ===========

The timing audits cannot finish on the routed top in a usable time, so
clocks, sdc, constrained and exceptions stand in ``signoff/pending`` with a
reason that starts with ``tool:``. The early run on the synthesized netlist,
which CI runs (``make ci-early-top``), passes sdc, constrained and exceptions
in about 11 minutes; nothing stands in for clocks. Levels, goals and record
did not run.

2 Failing items
===============

Electrical and the drop were run alone, each with its own output folder.

Electrical on the layout of this commit failed on three pins over the slew
limit (``rebuffer294550/A`` at 0.3246 ns, limit 0.32 ns) and on ``tms``,
which met logic with no port buffer (sign-off's slack and electrical run on
the same scripts before the threshold swaps, *Run 2026-12-20: top,
closure*, section 3). The func ECO then gained edits from that report
(commit ``5a8688d``): a buffer on every input port that has lost its own, and
a stronger cell for the driver named in the slew report. Electrical on that
layout, run alone in a working copy with the same files::

   FAIL  electrical   26 of 32 items passed, 3346 s
         fail slew/func/SS: 2 pins over; worst load_slew312490/A 0.3227 ns (at most 0.32), max_cap197686/A 0.3226 ns (at most 0.32)

The port buffer item passes. The two pins left are on drivers that the
threshold swaps of the same ECO made slower; the flow's own extraction sees
no slew over the limit on this layout. The item ``pending/port_buffers``
also failed there, as a row with nothing left under it, and the row has
gone.

The drop of the layout before the threshold swaps read 3.51% on VDD and
4.04% on VSS (*Run 2026-12-20: top, closure*, section 4), against 1.8%. On
the layout of commit ``5a8688d``, run alone in the same working copy
(``--only ir``), VDD read 3.50% and VSS 4.01%.

3 Own checks on the routed netlists
===================================

The project's own checks ran on the same final netlists and layouts.

=============  ======  ======================================================
Check          Result  Figure
=============  ======  ======================================================
``scan-top``   PASS    136 chains of 283 to 291 flops (1.4%), 128 lockup
                       latches, every chain shifted on the routed netlists
``mbist-top``  PASS    March C- passes on all 72 macros; planted faults fail
``vt-top``     PASS    27.1% SLVT of the top's 72,852 cells; die 11.1%
``check-top``  PASS    outline, strips, pins, regions and drop muxes
``flat-top``   FAIL    -16.5 ps setup at SS, -1.5 ps hold at FF
=============  ======  ======================================================

Flat timing links both levels' netlists with their own parasitics and times
every mode at SS and FF (``make -k flat-top``)::

   flat: func     ss setup    -16.5 ps, hold      9.9 ps
   flat: func     ff setup     67.2 ps, hold     -1.5 ps
   flat: shift    ss setup    869.2 ps, hold      9.9 ps
   flat: shift    ff setup    935.0 ps, hold     -1.1 ps
   flat: capture  ss setup    -15.7 ps, hold      9.9 ps
   flat: capture  ff setup     67.2 ps, hold     -1.1 ps

The misses are port paths, ``hold_alu[0]`` from slice 0's hold register and
a scan input into a router register. Linked flat, the port budgets count
from the mean arrival of every register, the slices' included, which lies
later than the mean of the top's own registers that sign-off uses with the
slices' views. mbist and tap read as func.

4 Not checked
=============

Antennas are not judged, since the kit's LEF has no antenna rules. The
macros have no layout, so their insides are in neither the DRC nor the LVS,
and their power is the 1.2 mW estimate each.
