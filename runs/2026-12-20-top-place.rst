.. ---------------------------------------------------------------------------
.. 2026-12-20-top-place.rst    placement of the top and its timing at SS
.. ---------------------------------------------------------------------------

===============================
Run 2026-12-20: top, placement
===============================

1 Result
========

The top's cells were placed at commit ``35d8bd0`` in the floorplan of *Run
2026-12-20: top, floorplan* (``make place-top``): timing-driven global
placement, a buffer at every port, ``repair_design``, detailed placement, a
setup repair of the long wires and a second legalization. Timing is at SS in func mode (5%
derates, 30 ps setup uncertainty) on placement estimates and ideal clocks,
with the slices timed by their placed views. The figures are listed below;
they count the top's own cells, not the slices'.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Placed cells                    36,962 (plus 3,458 taps and endcaps and
                                8 slices)
Of which port buffers           10,691
Of which repair buffers         12,710 in 6,027 nets
Cell area                       5,350.6 um2
SLVT share                      10,032 cells (27.1%)
Die                             535.464 x 203.580 um
Utilization                     59% (cells, taps and slices over the core)
Worst setup slack (SS, func)    +92.6 ps, total negative 0
Worst hold slack                +8.6 ps (ideal clocks, not repaired)
Global placement overflow       0.090
==============================  ===========================================

The placed cells are a third over the 28,000 of section 11 of the
specification and 3% over the 36,000 that the locked limits plan. The port
buffers and the repeaters of the three 546-bit spine buses, which feed eight
drop muxes each over 500 um, make up most of the difference. The placed layout is shown in
``2026-12-20-top-place.png``: the west head, the east column, the drop-mux
bands along both spine edges and the repeaters in the spine.

2 Worst paths
=============

The worst path of each kind is listed below. No path misses, so nothing
went back to the RTL.

===========================================  ============================  =========
Path                                         Dominated by                  Slack
===========================================  ============================  =========
Scan: ``u_slice_4`` to ``scan_out[77]``      the slice's output and about  +92.6 ps
                                             450 um to the east edge
Hold: ``u_slice_0`` to ``hold_alu[0]``       three BUFx12f and BUFx16f     +154.3 ps
                                             repeaters over about 400 um,
                                             550 ps budget
Spine: ``launch_grant_q[7]`` to              the grant's run to the last   +220.5 ps
``u_slice_7/in_data[52]``                    column and its 64-load tree
                                             at the drop muxes
Skid and arbitration:                        head decode, arbiters and     +275.7 ps
``u_skid_fill.control_pointer`` to           pops, 16 levels
``u_skid_sp.ready_q``
Credits: ``u_slice_3`` to                    the spine run to the head     +576.2 ps
``credit_return_q[3]``
===========================================  ============================  =========

The slices' clock pins are timed about 200 ps early (``clock network delay
(ideal) -199.8`` at ``u_slice_0/clk``), since the placer takes the insertion
delay of their views into the tree still to be built; slice outputs gain
that and slice inputs lose it.

3 Cause and fix
===============

Two faults stood between the first placement and the result above.

In func mode the placed timing first read about -4.1 ns, on ``tdo`` and the
TAP's inputs. The test clock mux's consensus term passed clk into the tck
domain, as described in *Run 2026-12-20: top, synthesis*; stopping the
deselected clock at the TAP's clock pins cured it.

Legalization then moved repair buffers out of the regions, where the
placer keeps only the regions' own cells, to the nearest free rows, some of
them 170 um away. Port buffers now join the region that holds their port,
clusters of repair cells join the region that they serve alone, and other
cells are moved to the nearest free spot outside a region before
legalizing. The two placements of the same floorplan are compared below;
the figures of the moves are those of the first legalization, after
``repair_design``.

===============================  ==================  ==================
Figure                           Before              After
===============================  ==================  ==================
Worst setup slack                -234.9 ps           +92.6 ps
Total negative slack             -19,823 ps          0
Average move in legalization     26.2 um             0.7 um
Largest move                     169.5 um            56.8 um
HPWL growth in legalization      89%                 1%
===============================  ==================  ==================

Lines from the report::

   4_place: worst setup slack 92.6 ps, total 0.0 ps, worst hold slack 8.6 ps
   scan_out[77] (output)                 670.00  577.35   92.65 (MET)
   hold_alu[0] (output)                  420.00  265.67  154.33 (MET)

4 Checks
========

The floorplan check passes on the placed DEF (``make check-top``). The early
sign-off run on it passes its lock, placement (taps, by all 36,962 cells),
exceptions, constrained and sdc checks in all five modes, with 95,648 timed
endpoints and 22 exceptions. The structure and crossings checks, run alone
on the same DEF, pass with the entries of ``signoff/nemunas_wb.toml``; the
resets and the TAP inputs in capture stand on their reasons. These runs read
a draft design file under ``build/``, since ``designs/nemunas_wb.json`` did
not exist yet.

A trial global route of this placement (layer adjustment 0.25) left 307
tracks over the adjusted capacity and none over the raw one. On its wires
the worst setup slack is -28.4 ps, on a spine bit from ``launch_fragment_q``
to ``u_slice_3``, so the spine needs setup repair again once it is routed.

5 Not checked
=============

The top's scan chains, the clock tree, hold repair, routing, extraction,
the power grid's check, IR drop and power were not run, and the bumps are
not placed. The slices' views are those of a placed slice with ideal
clocks, so the slice paths will move with its routed views. The whole
sign-off run was not made.
