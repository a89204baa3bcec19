.. ---------------------------------------------------------------------------
.. 2026-12-20-top-floorplan.rst    outline, regions, pins and grid of the top
.. ---------------------------------------------------------------------------

===============================
Run 2026-12-20: top, floorplan
===============================

1 Outline
=========

The floorplan of ``nemunas_wb`` was made at commit ``35d8bd0`` from the
netlist of *Run 2026-12-20: top, synthesis* and the slice's abstract from its
placed run (``make floorplan-top``). Every size is derived from the slice's outline and
the settings in ``flow/nemunas_wb/setup.tcl``, as listed below.

=====================  ============  ============================================
Item                   Size (um)     Derivation
=====================  ============  ============================================
Slice                  120.366 x     the slice's LEF
                       61.020
West head              29.808        30 um on the 0.432 um grid of slice origins
                                     (whole sites and M5 tracks)
Column pitch           124.416       slice width and a channel of at least 4 um,
                                     on the same grid
Channel                4.050         pitch less slice width (limit 10)
Spine                  76.140        76 um rounded up to 282 rows
Port strips            2.700         10 rows, north and south
East column            12.042        12 um, with the die on whole sites
Die and core           535.464 x     head, four columns, east column; strips,
                       203.580       two slice rows and the spine
=====================  ============  ============================================

The die is 109,010 um2, of which the slices take 58,758 um2. The rows are
cut around the slices with a halo of 1.08 um beside them and 0.54 um above
and below; the pieces in the channels, under the 14 um that one tap covers,
are dropped, so the channels hold no cells. Tapcell placed 1,950 taps and
1,508 endcaps at a distance of 40 um.

The slices are placed as listed below; the north row is R0 with its spine
edge facing south, the south row MX with its spine edge facing north, so
lanes run west to east in both rows.

========  ===========  ===========  ============
Column    North        South        x (um)
========  ===========  ===========  ============
0         u_slice_0    u_slice_4    29.808
1         u_slice_1    u_slice_5    154.224
2         u_slice_2    u_slice_6    278.640
3         u_slice_3    u_slice_7    403.056
========  ===========  ===========  ============

2 Pins and regions
==================

Each of the 8,656 ALU and bank ports stands on the die edge straight over
the slice pin on its net, on that pin's layer (M3 or M5), so that one
buffer in the strip joins them. The 2,053 ports of the west and east edges
alternate between M4 and M6 in the order of section 9.1 of the
specification, with the three streams side by side bit for bit and the
stream control, clock and reset at the spine.

The placer keeps cells that are not in a region's group out of its boxes,
so each group takes the named registers of its unit together with the
logic that feeds only them. The regions are listed below.

==========  =====================================  ==========================
Region      Box                                    Cells at the floorplan
==========  =====================================  ==========================
head        west head, 28.73 um by the die height  7,708 (router)
east        east column, 10.96 um wide             1,119 (release registers,
                                                   TAP, MBIST control)
drop        8.1 um bands along each slice's spine  558 to 560 a slice
            edge, eight segments of 15.05 um
==========  =====================================  ==========================

3 Drop muxes
============

The drop muxes were first left to timing-driven placement. The muxes of the
eastern columns then drifted west along their buses, so only about half of
them stood at their column, and their outputs ran east along the spine.
With one region a slice the muxes stood at their column, but those of the
last column crowded at the west end of their band, which the router could
not fill (151% at the tightest spot, 14 edges without tracks). Each band is
now cut into eight segments, and each mux stands in the segment under the
pin that it drives. The three placements, made from the netlist of commit
``abf5d3b``, were routed globally as a trial, with the results below.

===============================  ==============  ==============  ==============
Figure                           No region       One band        Eight segments
===============================  ==============  ==============  ==============
Muxes at their column            2,295 of 4,376  4,376           4,376
Placed worst setup slack         +88.0 ps        +73.8 ps        +92.5 ps
Global-route overflow (tracks)   86              5,382           224
Edges short of tracks            0               14              0
Tightest spot                    113%            151%            105%
Wire length                      1.476 m         1.818 m         1.798 m
===============================  ==============  ==============  ==============

The segments keep the arrangement of the specification for 22% more wire
than the free placement and route as well; the remaining overflow lies
within the raw capacity of the edges.

4 Power grid
============

The grid is listed below (``make floorplan-top``, ``flow/nemunas_wb/pdn.tcl``).

=======  ===========  =========  ==================================================
Layer    Width (um)   Pitch      Use
=======  ===========  =========  ==================================================
M1, M2   0.018        rows       rails
M5       0.12         10.8       straps of the top's own rows, cut at the slices
M6       0.288        20.0       straps of the top's own rows, cut at the slices
M7       0.544        10.0       over the whole die, onto the slices' M6 pins
M8       1.6          25.0       mesh
M9       1.6          25.0       mesh, the block's supply pins
=======  ===========  =========  ==================================================

The M6 to M7 vias have a cut pitch of 0.34 by 0.08 um and the M8 to M9
vias one of 0.114 um, after the kit's notes. The bumps and their feed points
are not placed yet.

5 Checks
========

The floorplan check passes on the placed DEF (``make check-top``)::

   PASS  channels             4.050 to 4.050 um between slices (at most 10.0)
   PASS  spine                76.140 um (planned 76)
   PASS  bank pin lanes       lanes run west to east
   PASS  drop muxes           4376 of 4376 drivers of slice inputs in their slice's half of the spine at its column (1% may stray)

It fails, as it must, on a copy of that DEF with ``u_slice_5`` turned from
FS (MX) to N (R0)::

   FAIL  orientation          slices 0 to 3 R0 in the north row, 4 to 7 MX in the south row

6 Not checked
=============

On the placed layout ``check_power_grid`` finds every shape of VDD and VSS
connected; IR drop was not judged, the bumps are not placed, and no detailed
routing was tried. The trial global routes use a
layer adjustment of 0.25 and are not part of the flow.
