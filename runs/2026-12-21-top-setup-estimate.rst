.. ---------------------------------------------------------------------------
.. 2026-12-21-top-setup-estimate.rst    setup repair on longer wires, late taps
.. ---------------------------------------------------------------------------

====================================================================
Run 2026-12-21: top, setup repair for the routed wires, late taps
====================================================================

1 Result
========

The top's setup repair ahead of routing now reads the signal wires 1.3
times as resistive and 1.45 times as capacitive as the placement estimate,
the ratios that the global routes had shown (*Run 2026-12-20: top, timing
correlation*, section 3); design repair keeps the plain estimate. The
first global route then lands at -167.1 ps (total -37,677.5 ps), against
-366.1 ps (total -173,129.6 ps) before, and at most 23 ps behind the
placement's own reading on those wires (-143.8 ps). Inputs that the repair
on the global routes leaves behind a long way round get a tap nearer the
root of their net, as scan inputs already did. The stage ends at -40.6 ps
(total -375.1 ps) against -77.8 ps (total -3,563.1 ps), and the routed top
closes as before, with 73,882 cells against 88,047: 10,595 fewer setup
repair buffers and 3,856 fewer design repair buffers.

A layer plan that kept the long nets off M2 and M3 was tried first and
made the first global route worse (section 3); padding the return-stream
inputs at their forks, tried again on the new flow, saved 3,589 hold cells
and cost 6,652 setup repair buffers (section 5). Neither is in the flow.

Every run below is of the top alone, from the floorplan at eight pinned
threads in a separate working copy of commit ``dbabf05``, whose top
layout is that of releases 1.0 and 1.1 (the base). The slice and its views
were those of the base. Slack is the flow's own at SS in func mode, as
each stage's report gives it; cells count every instance of the top but
slices, taps and fillers.

2 Where the time went
=====================

On the base, the worst first global-route path ran from
``u_router.launch_fragment_q[105]`` in the west head to
``u_slice_7/in_data[105]``, some 450 um east: from the register's output
to the slice pin, twelve inverters (INVx1 to INVx4, most driving 11 to
22 fF at slews of 90 to 155 ps), a buffer, the drop mux and its buffer took
1,057.5 ps, and the path missed by 366.1 ps where the estimate behind the
tree had met. Weak stages sized for the estimate's wire lose most where
the route adds load, since their delay grows with the load they drive. The
repeaters on those nets are put in by the setup repair at placement and
behind the tree; design repair only keeps slew and load within their
limits.

A probe on the placed database confirmed that the estimates follow a
net's routing layers: a 520 um net planned on M6 and M7 read 97.8 ps on
its long stage against 209.5 ps on the flow's M2 to M5 value, and the
plan was kept in the saved database.

3 Trials
========

=========================================  =========  ==========  ======  =============  ============  ==========
Run                                        Placement  Tree stage  Global  Global route,  Global route  Top cells,
                                                      after       route,  total          after repair  final
                                                      repair      first                  (total)
=========================================  =========  ==========  ======  =============  ============  ==========
Base (``dbabf05``)                         +108.0     -0.0        -366.1  -173,129.6     -77.8         88,047
                                                                                         (-3,563.1)
R1: nets spanning 60 um or more after      -0.0       -0.0        -469.7  -345,335.2     -292.0        not run
global placement (2,250) keep to M4 to M7                                                (-76,012.6)
R2: setup repair on wires x1.3 (R) and     -143.8     -0.0        -182.0  -28,593.1      -330.1        not run
x1.45 (C), at placement and behind the                                                   (-2,418.8)
tree
R3: R2, and late inputs tapped nearer      -143.8     -0.0        -182.0  -28,593.1      -266.9        not run
their root on the global routes                                                          (-26,326.0)
R4: R3, and the repair on the global       -143.8     -0.0        -167.1  -37,677.5      -43.3         73,898
routes estimates changed nets on the                                                     (-452.4)
same longer wires
R5: R4, taps only from a net whose         -143.8     -0.0        -167.1  -37,677.5      -40.6         73,882
driver stands within 60 um (the flow)                                                    (-375.1)
=========================================  =========  ==========  ======  =============  ============  ==========

- R1: the plan is the *routing plan* that the gap record left untried. The
  first routes overflowed on 125,460 gcell edges (648,742 tracks on 88,468
  in the base), the stage ended with 3,619 edges over capacity, and the
  repair there kept 76 ns of total slack missed. The spine's horizontal
  tracks on M4 and M6 alone do not carry its long nets; the plan was
  dropped.
- R2: the placement misses on the longer wires by 143.8 ps (total
  3,022.3 ps), the tree stage closes as before, and the first global route
  overflowed on 71,255 edges (423,316 tracks). The repair on the global
  routes closed every end but one, ``u_router.idle_q``, which it set apart
  as out of reach; after the changed nets were routed again it read
  -330.1 ps.
- R3: ``idle_q`` takes a grant through a chain of 51 inverters that runs
  from ``launch_grant_q[15]`` at x = 25.9 um to the far column at x = 403 um
  and back to the gate at x = 27.8 um. The scan taps of *Run 2026-12-20:
  top, timing correlation* had not been carried over to functional pins;
  ``untangle_late_taps`` now does so for the inputs on the 200 worst paths
  (16 a path end) that still miss after the repair, and the repair runs
  again. ``idle_q`` met, but the repair had estimated the nets it changed
  on the plain estimate, and rerouted they took the stage to -266.9 ps on
  scan paths.
- R4: with the same longer values for the nets that are not yet routed
  again, the stage ended at -43.3 ps and the routed top met setup (-0.0 ps)
  and hold (+1.0 ps). One tap, taken from the nearest driver where none
  stood within reach, drove 155 um to ``u_slice_2/cfg_hwm[3]`` from a
  BUFx2 (382.7 ps of slew against 319.8 ps at SS).
- R5: a late input gets a tap only from a net whose driver stands within
  60 um (the idle gate's grant stands 51 um away), else none. No slew or
  load violation remains in the flow's own view at any ECO stage.

4 The routed top
================

====================================  =============  =============
Figure (flow's own)                   Base           R5
====================================  =============  =============
Global routes, wirelength             2,070,142 um   1,909,258 um
Global routes, usage                  37.6%          35.1%
Gcell edges over capacity at the      71             6
stage's end
Detailed route, setup                 -0.0           -0.0
Final setup, hold (ps)                -0.0, +3.0     -0.0, +0.8
Slew and load violations, final       0, 0           0, 0
SLVT share of the top's cells         27.6%          26.8%
Setup repair buffers                  46,879         36,284
Design repair buffers                 7,635          3,779
Hold buffers                          8,449          8,710
Port buffers                          10,702         10,706
Registers and logic                   13,506         13,477
Scan cells and taps                   600            592
Clock tree                            276            334
Top cells                             88,047         73,882
====================================  =============  =============

The final DEF of R5 has the SHA-256 prefix ``6467cdf1ede1111d``.

5 Fork padding on the new flow
==============================

The padding of each return-stream input at its fork (*Run 2026-12-21:
top, hold cells*, section 5) was applied on top of R2, R4 and R5 as well.

==================================  =========  =========  =========
Figure                              R5         R5 with    Change
                                               forks
==================================  =========  =========  =========
Global route, first (total)         -167.1     -163.2     
                                    (-37,677)  (-4,933)
Global route after repair (total)   -40.6      -168.6
                                    (-375)     (-17,460)
Final setup, hold                   -0.0,      -0.0,
                                    +0.8       +0.3
Hold cells (forks included)         8,710      5,121      -3,589
Setup repair buffers                36,284     42,936     +6,652
Top cells                           73,882     76,617     +2,735
==================================  =========  =========  =========

With the forks the repair on the global routes left more behind, and the
ECOs then bought it back with setup buffers; the top ended larger. The
forks stay out of the flow.

6 Sign-off on the routed top
============================

Sign-off's slack and electrical checks ran alone on the final DEF of R5
(``signoff run signoff/nemunas_wb.toml --only slack,electrical``, 35
minutes) before the flow was committed: slack passed 99 of 99 items (setup
0 ps, hold +1.9 ps) and electrical 31 of 31. The flow at commit ``b30a118``
rebuilt the same final DEF in the working build (SHA-256 prefix
``6467cdf1ede1111d``).

7 What is left
==============

- The first global route still reads 167.1 ps below the tree stage, which
  met. The repair on the global routes now starts from 37.7 ns of total
  slack missed instead of 173.1 ns and ends at -40.6 ps; the ECOs close the
  rest. The worst first path, ``launch_grant_q[23]`` to
  ``u_slice_7/in_data[308]``, now runs through INVx3 to INVx6 stages at
  slews of 38 to 95 ps, and its last cell, an HB1xp67 behind the drop mux,
  drives 10.5 fF into the slice pin at 168 ps of slew (90 ps of delay);
  where the routes lose the rest was not broken down further.
- Hold cells are as many as before (8,710). A shorter clock tree would cut
  the derate share of the return-stream inputs' miss (25 ps of 30 to 50 ps
  at FF, on about 250 ps of tree at FF): a tree a third shorter would take
  some 8 ps off each, which leaves one delay cell an input in most cases.
  It was not built.

8 Cells and power by kind and region
====================================

Release 1.2's routed top (*Run 2026-12-21: release 1.2, whole sign-off*),
its cells counted by name and by place (west head x < 29.8 um, east column
x > 523.4 um, port strips within 2.7 um of the north and south edges, the
spine between the slice rows), with each cell's power from that run's
sign-off (``power/instances.tsv``, the workload at TT). The top draws
219.8 mW with the slices; its own cells draw 64.0 mW of it, against
84.6 mW on the layout of *Run 2026-12-20: top, timing correlation*
(section 5).

==================  ======  ======  ======  =======  =====  =======
Kind                Cells   Head    Spine   Strips   East   mW
==================  ======  ======  ======  =======  =====  =======
Setup repair        36,284  1,263   34,863  36       122    41.49
buffers
Port buffers        10,706  1,783   26      8,658    239    4.78
Hold buffers        8,710   8,278   3       138      291    1.26
Synthesized logic   7,931   2,599   4,550   0        782    1.15
Registers           5,546   5,128   12      0        406    9.83
Design repair       3,779   459     3,291   0        29     2.61
buffers
Scan cells and      592     331     249     0        12     0.33
taps
Clock tree          334     262     51      0        21     2.55
==================  ======  ======  ======  =======  =====  =======

The setup repair buffers draw 65% of the top's own power, as before (55.1
of 84.6 mW then), and 13.6 mW less; the hold buffers draw 2%.
