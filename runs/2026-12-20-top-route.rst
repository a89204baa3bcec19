.. ---------------------------------------------------------------------------
.. 2026-12-20-top-route.rst    clock tree, routing, ECO and GDS of the top
.. ---------------------------------------------------------------------------

===============================================
Run 2026-12-20: top, clock tree, routing and ECO
===============================================

1 Result
========

The top ``nemunas_wb`` was taken from its scan-stitched placement through
the clock trees, hold repair in the test modes, global and detailed
routing, one ECO and a GDS merged with the slice's (``make final-top``, on
eight pinned threads). The slices were timed by the views of the routed
slice. The routed top is drawn in ``2026-12-20-top-route.png``. The figures
are listed below. They count the top's own cells, fill and taps aside.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Cells                               81,488 (37,916 placed before the tree)
Of which hold buffers               19,038
Cell area                           9,148.2 um2
Clock tree of clk                   274 buffers, 5,662 sinks, tree skew 24.2 ps
                                    by the builder, registers 115.1 ps apart by
                                    the timer with derates
Global route                        2.12 m of wire; 793 tracks over the
                                    adjusted capacity on 559 edges, none over
                                    the raw capacity
Detailed route                      0 violations, signals on M2 to M7
Worst setup slack (SS, func)        -349.5 ps, total -1,877.8 ps
Worst hold slack (SS and FF, func)  +6.2 ps
GDS                                 ``build/nemunas_wb/6_final.gds``, 199
                                    cells, the slice's GDS merged and the
                                    register file an empty cell
==================================  ===========================================

The timing of each step is listed below, at SS for setup and at SS and FF
for hold, in func mode unless named.

===================================  ===========  ============  =========
Step                                 Setup (ps)   Total (ps)    Hold (ps)
===================================  ===========  ============  =========
Placement, ideal clocks              -139.3       -17,733.2     +12.1
Tree and repair                      -0.0         0.0           +5.0
Hold repair in shift                 +895.1       0.0           +5.1
Hold repair in capture               -0.0         0.0           +5.2
Global route, before repair          -384.7       -231,278.7    -12.1
Global route, after repair           -108.4       -1,479.7      +7.3
Detailed route, extracted            -169.0       -1,553.2      +6.2
ECO, extracted                       -349.5       -1,877.8      +6.2
===================================  ===========  ============  =========

2 Clock tree
============

The tree builder reads each slice's insertion delay from its view
(``min_clock_tree_path`` and ``max_clock_tree_path``, about 110 to 165 ps
at SS) and balances it, so each slice's ``clk`` pin is reached early. In
the final top ``u_slice_3/clk`` sees the clock at 213 ps, and the register
that stands for the mean arrival at 338 ps. The flat timing run (section 5)
puts the latest register of the top at 402 ps and the slices' registers and
macros between 188 and 413 ps at SS. The earliest of them is the slice's
hold register, which the slice clocks early on purpose.

The placement regions first stayed in force through the tree. The placer
keeps every cell outside a region's group out of its box, so the leaf
buffers of the west head and the east column stood outside them on the
spine, and the tree came out at 207 ps of skew with latencies of 269 to
476 ps. Removing the regions before the tree, once the units are placed,
gave the tree skew above. ``scan_en`` gets its buffer tree in the
placement's repair (155 buffers in 16 levels), and hold repair in shift
adds to it, to 306 buffers up to 25 deep in the final netlist.

Hold is repaired at SS and FF together in func mode behind the tree, and
then in shift and in capture, each with its own mode's constraints, since
the flow's SDC holds ``scan_en`` and ``test_mode`` low. Every input that
reaches a register directly needs hold delay against the tree's 420 ps, so
most of the 19,038 hold buffers stand behind the return-stream and ALU
ports.

3 Cause and fix
===============

Four faults decided the flow.

In capture the TAP takes ``clk`` through the test clock mux, about 600 ps
deep at SS, while ``tms`` and ``tdi`` were timed against the stopped
``tck``. Hold then asked for the whole depth as delay, and the setup bound
of one core period could not hold it (-199.3 ps in capture). The TAP's
ports are now timed against ``clk`` in shift and capture
(``constraints/nemunas_wb/ports.sdc``), and capture met setup and hold.

The first detailed route left 114 violations. Most lay where the top's M5
straps ended 0.136 um from the south slices' edge, against the wires into
the slices' pins, and at ports whose 0.5 um pins ended 0.04 um from the
supply vias of the next rail. A halo of 1.0 by 0.54 um on the slices'
grid and ports 0.4 um deep cleared all of them. The same layout then
routed with no violation.

On global routes the spine's buses lost about 300 ps against the
placement's estimate. A repair on the global routes (``groute.tcl``)
closed most of it. Two other cures were tried. Keeping the 22,129 nets
over 30 um to M4 to M7 met timing on the global routes, but left 451,754
violations in detailed routing. Estimating the signals on M2 to M5 in
place of M4 and M5 did not close the loss either. The estimate stays in
the flow, and the layer range does not.

The ECO script first ran ``repair_design``, as the slice's does. On the
routed top it buffered 5,431 nets over the slices for sharper edges, which
no limit asks for, and routing the 15,687 changed nets had not converged
after ten minutes (4,798 violations). Without it the ECO resized 28 cells,
routed 51 nets again and ended with no violation.

4 Open
======

The remaining setup misses lie in the north port strip over ``u_slice_3``
and at the die's edge around x = 430 um, where the strip's port buffers,
hold buffers and repeaters stand up to 10 um from their pins and the
router takes long detours. Lines from the report::

   u_slice_3/bank_data[53] (wb_slice)   31.0 fF   475.4 ps
   rebuffer295947/Y (HB1xp67)           34.4 fF   321.2 ps
   bank_data[1589] (out)                          -349.5 (VIOLATED)
   alu_data[1601] (in)                  27.5 fF
   input200774/Y (HB1xp67)              33.2 fF   281.6 ps   -176.9 (VIOLATED)

Each net there carries about 30 fF, some 170 um of wire, for cells 10 um
apart. A second ECO on the final database found nothing to change for
``bank_data[1589]``.

The strip fills with hold buffers from west to east. The cells of the
north strip in 20 um bins of x are counted below from the final DEF.

=============  ===========  ============  =============
x (um)         Cells        Hold buffers  Column
=============  ===========  ============  =============
40 to 60       232          9             0
160 to 180     399          178           1
340 to 360     500          295           2
500 to 520     505          317           3
=============  ===========  ============  =============

An ALU input of column 3 takes about three hold cells, against one in
three inputs of column 0, because the eastern slices' registers see the
clock later than the mean arrival that the port delays count from. A trial
with port strips of 4.05 um (15 rows) in place of 2.7 um did not help:
its global routes kept -418.1 ps after repair, and its detailed route read
-312.9 ps with a total of -141,096.5 ps, so the strips stay at 2.7 um. A
tree that brings the eastern slices' pins earlier is the next step.

5 Flat timing
=============

``make flat-top`` links the top's final netlist with the slice's, reads
each slice's SPEF on its own instance path and the top's SPEF, and times
every mode at SS and FF (``flow/nemunas_wb/flat.tcl``). The results are
listed below.

=========  ============  ============  ===========  ===========  ======
Mode       Setup SS      Setup FF      Hold SS      Hold FF      Result
=========  ============  ============  ===========  ===========  ======
func       -343.9 ps     +90.7 ps      +13.3 ps     +0.9 ps      FAIL
mbist      -343.9 ps     +90.7 ps      +13.3 ps     +0.9 ps      FAIL
shift      +866.4 ps     +933.8 ps     +11.1 ps     +0.0 ps      PASS
capture    -351.6 ps     +90.7 ps      +11.1 ps     +0.0 ps      FAIL
tap        -343.9 ps     +90.7 ps      +13.3 ps     +0.9 ps      FAIL
=========  ============  ============  ===========  ===========  ======

The setup misses are the strip paths of section 4, now ending at the
slice's first ALU and bank-write registers. With the core clock's period
cut to a twentieth (``FLAT_PERIOD_SCALE=0.05``), shift, which passes, fails
as it must::

   flat: shift    ss setup   -601.6 ps, hold     11.1 ps
   flat: shift    ff setup   -143.5 ps, hold      0.0 ps

6 Not checked
=============

The power grid's drop and the sign-off figures are in *Run 2026-12-20:
top, sign-off*. Antennas are not judged, since the kit's LEF has no
antenna rules.
