.. ---------------------------------------------------------------------------
.. 2026-12-20-slice-place-96.rst    slice placement at 96 tracker entries
.. ---------------------------------------------------------------------------

===============================================
Run 2026-12-20: slice, placement at 96 entries
===============================================

1 Cause
=======

The completion tracker was set to 96 entries, the top of the accepted range
(*Writeback specification*, section 4.6). The slice was synthesized,
floorplanned and placed again at that size with ``make place-slice`` (four
threads for synthesis, eight pinned threads for placement), at commit
``45d0652``. The earlier figures at 64 entries are those of *Run 2026-12-20:
slice, placement*.

2 Result
========

The figures at both sizes are compared below. Timing is at SS on placement
estimates with ideal clocks, from ``flow.sdc``.

==================================  ==================  ==================
Figure                              64 entries          96 entries
==================================  ==================  ==================
Synthesized standard cells          10,167              11,986
Registers                           3,703               4,143
Cell area by LEF (synthesis)        1,566.8 um2         1,806.8 um2
Core                                114.534 x 57.240    118.206 x 58.860
Die                                 116.694 x 59.400    120.366 x 61.020
Starting utilization                56.0%               56.2%
Pin channels                        7.859 um            7.945 um
Taps and end caps                   108 and 208         114 and 220
Placed cells (taps aside)           12,223              13,473
Placed cell area                    1,963.2 um2         2,202.1 um2
Utilization (cells, taps, macros)   62.2%               62.1%
Worst setup slack (SS)              +41.5 ps            +41.6 ps
Worst hold slack (ideal clocks)     -11.0 ps            -10.9 ps
SLVT share                          0.2%                0.3%
Scan chains                         231 or 232 flops    258 or 259 flops
Global placement overflow           0.099               0.099
==================================  ==================  ==================

The synthesis estimate met the clock with 4 ps to spare, and the worst
placed path is still the ``hold_alu`` register to its port, whose 880 ps
budget leaves 90 ps. The extra 440 registers sit in the tracker, in the
south band.

3 Macro row at the wider core
=============================

The first run at 96 entries kept the macro backs flush, as before. The core
grew to 118.2 um, the pin channels widened to 8.593 um, and the floorplan
check failed in placement and in CI::

   FAULT macros: u_buffer.u_sram_d2.u_macro centre at 30.57 um, more than a lane from lanes 4 and 5 (38.02 um)
   FAULT macros: u_buffer.u_sram_d5.u_macro centre at 89.79 um, more than a lane from lanes 10 and 11 (82.35 um)
   check_floorplan: FAIL, 2 faults

Nine macros and five channels fill the whole core whenever the channels
stay under their 10 um bound, so every macro's place follows from the core
width alone. Data macro 2 then lies 0.1125 W - 0.7 M from the middle of its
lanes (W the core width, M the 8.36 um macro width), which passes one lane
(W/16) once W exceeds 117.0 um. A gap of 1.08 um where two macro backs meet
(pairs 0 and 1, the tag macro and pair 2, pairs 2 and 3) moves macros 2 and 5
0.43 um inward and narrows the channels to 7.945 um. The row had counted a
gap ahead of the tag block too, where a macro back meets the tag's channel
and not another back; with a gap over zero that would have overrun the core.

The check passes on the placed DEF (``make check-slice``)::

   utilization: core 118.206 x 58.860 um, 62.1% (cells, taps and macros)
   scan: 16 chains of 258 259 259 259 259 259 259 259 259 259 259 259 259 259 259 259 flops
   scan: 4148 enables on scan_en, 5 of them clock gates
   check_floorplan: PASS, 0 faults

The two runs at 96 entries are compared below.

================================  ==================  ==================
Figure                            Backs flush         Backs 1.08 um apart
================================  ==================  ==================
Pin channels                      8.593 um            7.945 um
Macro 2 from its lanes            7.45 um             7.01 um
Placed cells                      13,508              13,473
Worst setup slack (SS)            +41.5 ps            +41.6 ps
Floorplan check                   2 faults            pass
================================  ==================  ==================

4 Not checked
=============

Equivalence was not run again on this placement; CI proves the netlist of
global placement (``make ci-slice``). The routed figures are in *Run
2026-12-20: slice, clock tree and routing*.
