.. ---------------------------------------------------------------------------
.. 2026-12-20-slice-route.rst    clock tree, routing and ECO of the slice
.. ---------------------------------------------------------------------------

==============================================
Run 2026-12-20: slice, clock tree and routing
==============================================

1 Result
========

The slice at 96 tracker entries was taken from the placement of *Run
2026-12-20: slice, placement at 96 entries* through the clock tree, global
and detailed routing, fill, the ECO stage and the GDS, at commit
``291f303``, with ``make final-slice views-slice image-final-slice`` on
eight pinned threads. The layout steps, from the netlist to the GDS and the
views, take under a minute. The final figures are listed below. Timing is
the flow's own, at SS and FF together, on the extracted wires of the final
database.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Cells (taps and fillers aside)      16,458
Cell area                           2,446.6 um2
Utilization (cells, taps, macros)   65.6%, 70.0% of the rows
Clock tree                          91 buffers, 4 to 5 levels, 9 macro
                                    leaf buffers and 1 for ``hold_alu``
Latency and skew (SS, estimate)     157.9 to 168.5 ps, 10.7 ps; 38.3 ps
                                    between registers with derates
Hold buffers                        2,879, of which 45 drive macro inputs
Port buffers                        5 (``alu_valid``, ``in_valid``,
                                    ``mbist_hold``, ``mbist_start``,
                                    ``rel_overflow``)
``scan_en`` tree                    168 buffers, fan-out at most 64, 4,148
                                    enables
Global route                        no overflow, 143,144 um
Detailed route                      0 violations, 110,120 um, 153,739 vias,
                                    M2 to M6
Worst setup slack                   +20.1 ps
Worst hold slack                    +0.3 ps
ECO                                 nothing to mend, database unchanged
GDS                                 114 cells, the macro left empty
==================================  ==========================================

The slack after each stage is given below.

=====================  ==============  ==============  =======================
Stage                  Setup (ps)      Hold (ps)       Wires
=====================  ==============  ==============  =======================
Placement (SS only)    +41.6           -10.9           estimate, ideal clocks
Clock tree             +16.9           +1.7            estimate
Global route           +16.1           +1.2            global routes
Detailed route         +20.1           +0.3            extracted
Final (ECO)            +20.1           +0.3            extracted
=====================  ==============  ==============  =======================

The routed slice is shown in ``2026-12-20-slice-route.png``, with its signal
and clock wires and without the supply grid.

2 Clock tree
============

The tree is built on the registers alone. The nine macros' clock pins leave
the clock net before the tree builder runs, since it would otherwise put
them on a tree of their own, clocked well before the flops. After the tree,
each macro gets a leaf buffer of its own, a twin of the nearest ungated
leaf driver on that driver's input net, placed at the nearer mouth of its
pin channel. Clock wires are estimated on M5 (19 ohm/um) rather than with
the kit's 51 ohm/um. The skew bound is 30 ps and the slew bound 60 ps at SS.
After the tree, ``clock_tree_built`` is set and the SDC is read again, so the
port delays count from the mean arrival at the registers.

The first runs hung each macro straight on its nearest leaf net. Sign-off
then found the clock slew at TT 117.7 ps at ``u_tracker.addr_copy[4][3]``,
against a limit of 60 ps, on 382 of 4,143 register pins: the macros' two
clock pins of 25 fF each loaded eight leaves. The twins cleared it.

The ``hold_alu`` register, whose port keeps only 90 ps of its 880 ps budget,
takes its clock from the net ahead of its leaf driver through a BUFx2 of its
own, about 25 ps early. Taken straight from that net, it launched 50.2 ps
before the mean at SS, and sign-off's clocks check failed on the 50 ps bound
for port registers (*Run 2026-12-20: slice, sign-off*).

3 Hold
======

Every input that reaches a register directly needs about 45 ps of hold at
SS, because its port delay counts from the mean arrival with the early
derate, while the capturing register sees the late one. Sign-off's limits
allow no minimum input delay above 0. With the scan chains, this gives most
of the hold buffers. The runs that decided the hold settings are listed
below (log lines in ``tools/logs/2026-12-20-slice-route.txt``).

==================================  ====================  =====================
Hold repair                         Buffers               Result
==================================  ====================  =====================
10 ps margin, capped at 10%         1,364 then stopped    run failed
10 ps margin, uncapped              3,889 (two passes)    -0.1 ps left
5 ps margin, cap 40% (committed)    2,879                 +1.7 ps at the tree
==================================  ====================  =====================

Hold buffers at the macro inputs stand at the channel mouths: all 45 lie
outside the macro row, within 2.8 um of its edges.

4 Global route
==============

The global route has no overflow on M2 to M6 with a 0.2 capacity
adjustment; the first routes overflowed on 2,338 gcell edges, and the
router's extra rounds cleared them. The usage of each layer is listed
below.

=========  ==========  ===========================================
Layer      Usage       Note
=========  ==========  ===========================================
M2         11.1%       horizontal, pin access
M3         35.4%       vertical
M4         26.5%       horizontal, macro pins
M5         36.1%       vertical, between the supply straps
M6         13.2%       horizontal, between the supply pins
=========  ==========  ===========================================

The tightest gcells, at 100% of what detailed routing can fill, lie at
(76.4, 42.2) to (78.7, 44.5) um, the north mouth of the pin channel of data
macros 4 and 5. In the earlier routes of this flow the tightest spot was the
lower end of the tag macro's west edge (59.3, 17.1), at 101 to 102%. No
gcell of the die stands above 100% at the end, so the channels between the
macro pairs carry their pins' wires without overflow.

5 ECO stage
===========

The ECO stage reads the route stage's extraction, and finds no setup, hold,
slew or load violation on the final route, so the database is saved as it
stands. An earlier route ended with one hold end at -0.2 ps. The tool's
default hold repair then added 473 buffers and rerouted 967 nets, because it
pads the ends that meet narrowly too. It now pads only ends that miss, and
that round added two buffers and rerouted two nets.

6 Other runs
============

The runs below failed or were changed before the committed one.

==========================================  ===================================
Run                                         Outcome
==========================================  ===================================
Fill with LVT fillers only                  stopped, no filler for SLVT rows
Port buffers at every port, before          1,684 buffers; latency rose to
placement, tree skew bound 20 ps            175-185 ps, and ``hold_alu``
                                            missed by 21.6 ps, which the ECO
                                            could not mend
Port buffers where a port meets any cell    568 buffers, on outputs driven
other than a buffer or register             through inverters too; +15.5 ps
==========================================  ===================================

7 Not checked
=============

The equivalence of the final netlist with the synthesized one is judged by
sign-off (*Run 2026-12-20: slice, sign-off*), not by ``make equiv-slice``,
which still proves the placed netlist. IR drop and power wait for the
testbench. The timing views are written from this database; whether the
top's flat timing agrees with them is not checked here.
