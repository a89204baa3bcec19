.. ---------------------------------------------------------------------------
.. 2026-12-20-slice-place.rst    placement of the slice and its checks
.. ---------------------------------------------------------------------------

=================================
Run 2026-12-20: slice, placement
=================================

1 Result
========

The slice was placed from the floorplan of *Run 2026-12-20: slice,
floorplan* at commit ``a73391d``: scan swap, timing-driven global placement,
scan stitch, ``repair_design`` and detailed placement, on eight pinned
threads (``make place-slice``). Timing is at SS with the SDC ``flow.sdc``
(all modes' paths at 1 ns, 5% derates, 30 ps setup uncertainty) on placement
estimates and ideal clocks. The figures are listed below.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Placed standard cells           12,223 (plus 316 taps and 9 macros)
Cell area                       1,963.2 um2
Utilization                     62.2% (cells, taps and macros over core)
SLVT share                      24 cells (0.2%), limit 32%
Worst setup slack (SS)          +41.5 ps, total negative 0
Worst hold slack                -11.0 ps (ideal clocks, not repaired)
Scan                            3,703 flops in 16 chains of 231 or 232
Global placement overflow       0.099
==============================  ===========================================

The placed layout is shown in ``2026-12-20-slice-place.png``: the north band
(ALU pipeline and bank-write register), the macro row with its five
blocked pin channels, and the south band (ingress, staging, tracker, MBIST).

2 Worst paths
=============

The worst paths of each kind are listed below. No path misses, so nothing
went back to the RTL.

==========================================  ==========================  ========
Path                                        Dominated by                Slack
==========================================  ==========================  ========
``hold_alu_n`` register to ``hold_alu``     the 880 ps budget leaves    +41.5 ps
                                            90 ps; the flop takes 48
``u_tracker.addr_copy[2][9]`` to            tracker key compare and     +118.7 ps
``u_tracker.entry_valid[18]``               free-entry search, 15
                                            levels, fan-out 22 to 32
``mbist_select`` to ``u_sram_d1`` inputs    buffer tree to 9 macros     +227.1 ps
``mbist_fail[2]`` register to its port      600 ps budget               +173.2 ps
``scan_en`` to ``staging_data[228]/SE``     300 ps budget, SE tree      +163.1 ps
==========================================  ==========================  ========

Lines from the report:

::

   5_place: worst setup slack 41.5 ps, total 0.0 ps, worst hold slack -11.0 ps
   cells 12223, SLVT 24 (0.2%, limit 32%)
   hold_alu (output)                      90.0   48.5   41.5 (MET)

3 Checks
========

The placed netlist, with the scan outputs removed and ``scan_en`` held at 0,
was proved equal to the RTL (``make equiv-slice``), with registers matched
freely and the nine macros compared at their pins; the checker's verdict is
kept in ``tools/logs/2026-12-20-slice.txt``.

The floorplan check passes on the placed DEF (``make check-slice``)::

   utilization: core 114.534 x 57.240 um, 62.2% (cells, taps and macros)
   scan: 16 chains of 231 231 232 231 232 231 232 231 231 232 231 232 231 232 231 232 flops
   check_floorplan: PASS, 0 faults

It fails, as it must, on a copy of that DEF with ``u_sram_d1`` turned from
FS (MX) to N (R0) by sed::

   FAULT macros: u_buffer.u_sram_d1.u_macro is N, wants FS (MX)
   check_floorplan: FAIL, 1 faults

The early sign-off run on the placed DEF (``make early-slice``) passes its
placement (taps), exceptions, constrained and sdc checks in all four modes,
with 34,790 timed endpoints and 10 exceptions (the case analyses).

The comparison with the first placement, before the outline was rounded to
the nearest row pair, is given below.

================================  ==================  ==================
Figure                            Rounded up          Nearest
================================  ==================  ==================
Core                              114.588 x 57.780    114.534 x 57.240
Placed cells                      12,054              12,223
Utilization (DPL)                 59.7%               61.3%
Worst setup slack                 +41.5 ps            +41.5 ps
================================  ==================  ==================

4 Not checked
=============

Clock tree synthesis, hold repair, routing, extraction, IR drop and power
were not run; the hold slack above is with ideal clocks and is for the tree
and hold repair to settle. The timing views (``make views-slice``) come from
this placement with ideal clocks, so the top's use of them is early. The
whole sign-off run was not made.
