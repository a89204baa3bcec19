.. ---------------------------------------------------------------------------
.. 2026-12-20-top-closure.rst    closing the top's timing, slew, drop and Vt mix
.. ---------------------------------------------------------------------------

============================
Run 2026-12-20: top, closure
============================

1 Result
========

The top was taken again from synthesis to GDS at commit ``aff007d`` (``make
final-slice views-slice final-top``, eight pinned threads), with six changes,
each against a miss of *Run 2026-12-20: top, sign-off*. The figures are
listed below, in func mode at SS for setup and at SS and FF for hold, as the
layout tool reads them on its estimates and extractions. The first column is
the flow of commit ``63bfd59``, rebuilt in this session with the same figures
as before. The routed top is drawn in ``2026-12-20-top-closure.png``.

=============================  ====================  ====================
Figure                         Before                After
=============================  ====================  ====================
Placement, setup               -139.3 ps             -10.6 ps
Hold cells after the tree      11,241 (3,315 in      8,027 (3 in strips)
                               strips)
Global route, first            -384.7 ps, total      -490.9 ps, total
                               -231,278.7 ps         -291,336.5 ps
Global route, after repair     -108.4 ps, total      -104.4 ps, total
                               -1,479.7 ps           -5,573.6 ps
Hold cells added there         6,598                 17
Detailed route                 -169.0 ps, total      -0.0 ps, total 0.0
                               -1,553.2 ps
Shift hold after routing       not repaired          -43.6 ps, ECO to +2.1
Final, after the ECOs          -349.5 ps, hold       -0.0 ps, hold +0.6 ps
                               +6.2 ps
Top cells                      81,488                72,852
Hold cells in all              19,038                8,670 (19 in strips)
SLVT share of the top's cells  32.1%                 27.1%
=============================  ====================  ====================

2 Cause and fix
===============

Hold cells crowded the port strips. Port budgets count from the mean clock
arrival, and sign-off derates the clock tree by 5% each way, so with about
450 ps of tree at SS an input that reaches a register directly needs some
50 ps of hold delay. After the tree the strips held 3,315 hold cells, most of
them on the ALU inputs into the slices. The slice now holds its ALU inputs
against data 30 ps ahead of its mean clock and pads them itself, where it has
room, and the strips held 3 hold cells after the tree.

Hold repair on the global routes padded ends that met hold narrowly. With a
single end missing by 0.01 ps it added 5,937 buffers, 5,159 of them in the
strips, and the strips' bank and ALU paths then took detours (the -333 ps of
the sign-off run). That repair now pads only the ends that miss, to no
margin, and added 17 buffers. The detailed route then read -0.0 ps in func
at SS, where it had read -169.0 ps.

The flow's constraints hold ``test_mode`` and ``scan_en`` by case analysis, and
a port so held got no buffer and its net no repair. ``test_mode`` reached the
slices, the TAP and the clock mux from the port alone, with 3.7 ns of slew.
Placement now frees both ports for the port buffers and the design repair and
holds them again behind it.

The ECO timed func alone, and shift hold read -43.6 ps on the routed top. The
ECO now runs once a mode: hold in shift (to +2.1 ps), hold in capture, then
setup and hold in func.

The repairs of the tree and the routes took 35.4% of the top's own cells to
SLVT, over the limit of 32%. The func ECO swaps the SLVT cells with the most
setup slack back to LVT in place, 1,000 at a time while the worst slack holds.
6,000 went back, to 27.1%, and setup stayed at -0.0 ps.

The drop of *Run 2026-12-20: top, sign-off* was repeated on this session's
rebuild of the old flow, at 14.24% on VDD, and its map was read by rail. The
south strip's outermost VDD rail (y = 0.27 um) read 0.6003 V, and the next
rail in 0.6839 V. The ports' pins on M3 and M5 reach 0.4 um into the die, so
the M5 straps stop at 0.77 um, and that rail reached a strap only at a few
places, 86 um apart at its worst. The two outer rows of each strip are taken
out. The rest of the die read 3 to 9%: the M6 straps were moved clear of the
slices' halo, M5 straps come every 5.4 um, and the M8 and M9 straps are 2 um
wide, with M8 every 12.5 um.

3 Sign-off of slack and electrical
==================================

The same scripts, before the threshold swaps were added to the ECO, were run
in a working copy with the other five changes, and that layout was put
through sign-off's slack and electrical checks alone (``--only
slack,electrical``). Every timing item passed. The worst slacks in ps are
listed below, setup and output setup at SS and hold and output hold at FF.

=========  ======  ======  =============  ===========
Mode       Setup   Hold    Output setup   Output hold
=========  ======  ======  =============  ===========
func       +63.2   +1.8    +34.5          +30.8
mbist      +63.2   +1.8    +34.5          +30.8
tap        +63.2   +1.8    +34.5          +30.8
capture    +63.2   +1.8    +37.9          +29.0
shift      +870.3  +1.8    +6,362.8       +29.0
=========  ======  ======  =============  ===========

Electrical failed on two items. Three pins were over the slew limit by up to
4.6 ps (``rebuffer294550/A`` at 0.3246 ns against 0.32 ns), where the flow's
own extraction saw none. ``tms`` met logic with no port buffer, because a
setup repair after placement had taken its buffer away. Both stand in
``signoff/pending``.

4 Drop
======

The drop of that layout was run alone (``--only ir``). VDD read 3.51% and VSS
4.04%, down from 14.24% and 10.7%, against 1.8%. The strips now read 0.3 to
1.3%. The worst rows lie along the spine's south edge (VDD 0.6754 V at
114.9, 65.07) and in the west head (2.4 to 3.2%), where the drop-mux bands
and the router draw the most current and the nearest M6 strap of a net was
up to 11 um away.

5 Tried and dropped
===================

Keeping long nets to M4 to M7 was tried in four forms. With every net over
80 um kept there ahead of the port buffers, the repeaters that repair put on
the launch registers' nets ran along the north strip (269 strip nets over
40 um, against 16), and once the tree's repair no longer rebuilt them the
global route overflowed there (321%). With only the spine's nets over 80 um
kept there, the first global route read -300.0 ps (total -73,210.9 ps),
but detailed routing began at 322,556 violations, against 21,412 without,
and was stopped. With the spine's nets over 40 um, the first global route
read -423.2 ps (total -274,583.8 ps). Setup repair after the tree limited to
the cells of failing paths left -124.0 ps and hit the hold repair's buffer
cap. Buffering ``test_mode`` alone, on the old strip contents, overflowed the
global route over slice 3's north strip (152%, 84 edges short of tracks); it
routed once the strips lost their hold cells.

Three fixes of the misses in section 3 and 4 were tried after the run, each
on the same scripts, and none landed. Keeping every port net as it stood
(dont_touch), so that ``tms`` kept its buffer, made the repair on the global
routes take back its whole work, as one that ended worse than it began
(-460.2 ps after it). Leaving buffer removal out of the test modes' setup
repair kept the buffer on ``tms``, but the same repair was taken back again
(-335.0 ps) and the detailed route read -171.6 ps. M6 straps every 10 um of
each net, with slew and load margins of 10% in the tree's repair, read
-337.6 ps on the global routes and -211.3 ps after detailed routing. The
repair on the global routes thus depends on small changes upstream, which is
a weakness of the flow as it stands.

6 Not checked
=============

The whole sign-off of the closed top is recorded in *Run 2026-12-20: top,
sign-off of the closed layout*. Flat timing and the scan and MBIST runs on
the routed netlists are in the same record.
