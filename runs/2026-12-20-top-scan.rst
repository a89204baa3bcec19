.. ---------------------------------------------------------------------------
.. 2026-12-20-top-scan.rst    scan chains of the top and their check
.. ---------------------------------------------------------------------------

===========================
Run 2026-12-20: top, scan
===========================

1 Result
========

The top's 5,363 plain flops were swapped to their scan twins after the
floorplan, and the 136 chains of section 12 of the specification were
stitched by location after global placement (``make place-top``,
``flow/nemunas_wb/scan_swap.tcl`` and ``scan_stitch.tcl``). The slice views
were those of the routed slice, copied to ``build/nemunas_wb/slice_views_routed``
with the slice's stitch line (16 chains, 258 and 15 of 259). The figures
are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Chains                             136: 128 through the slices, 8 top chains
Lengths                            283 to 291, within 1.39% of 287.0
Head segment of each slice chain   25 west-head flops, then a lockup latch
Lockup latches                     128 ``DLLx1_ASAP7_75t_L`` on ``clk``
Chain 135                          130 top flops, then the TAP's segment of
                                   161 rising-edge registers and ``tdo_q``
Flops on chains                    38,669 of 38,669 (top and eight slices)
``scan_en`` tree                   155 buffers in 16 levels at placement,
                                   306 up to 25 deep in the final netlist,
                                   5,558 loads
=================================  ==========================================

2 Chains
========

The lengths follow from the flop counts. With F = 5,363 scan flops in the
top, T = 161 rising-edge registers in the TAP's segment and 16 slice chains
of S = 4,143 flops in all, one mean length L serves every chain:

   L = (F + T + 8 S) / 136 = (5,363 + 161 + 33,144) / 136 = 284.3

Each slice chain takes H = round(L - S / 16) = 25 head flops, so that it is
283 or 284 long. The 2,163 top flops left over, with the TAP's segment,
make the eight top chains of 290 and 291. The spread is (291 - 283) /
(291 + 283) = 1.39%, within the 2% of section 12. One more head flop a
chain would leave the top chains at 274 and 275 against 285, 1.97%.

The head's flops are cut into 128 bands from north to south, as the
``scan_in`` ports stand on the west edge, and each chain takes the 25
western flops of its band from west to east. Its latch stands in the drop
band under the slice's ``scan_in`` pin. The latch is transparent while
``clk`` is low, so the head's last flop hands its bit over half a cycle
before the slice's first flop takes it. The rest of the top's flops are cut
in turn from west to east into chains 128 to 135, and chain 135 ends in
``u_tap``, whose scan input now follows the chain's 130 flops. Where both
stages of a synchronizer share a chain, the first stands straight ahead of
the second, and no chain ends on a first stage. The 18 flops of the ``tck``
domain are clocked from ``clk`` through the test clock mux in shift and sit
on chains 134 and 135. The crossings check of sign-off passes with the
chains in place.

The stitch writes a report of lengths, latches and order
(``build/nemunas_wb/scan_chains.rpt``) and a description for test
(``build/nemunas_wb/scan_chains.json``) with each chain's ports, segments in
order and length.

3 Check
=======

``make scan-top`` traces every chain back from its ``scan_out`` bit through
the top's netlist and the slice's (with ``scan_en`` and ``test_mode`` held
at 1), compares the lengths with the stitch line and shifts a pseudo-random
stream through all chains at once. It now reads the stitch line from the
placement log (``CHECK_TOP_STITCH_LOG``), where the top's chains are
stitched. The check passes on the placed netlist and on the final ones
(``make scan-top CHECK_TOP_STAGE=6_final CHECK_SLICE_STAGE=6_final``).
Lines from the report on the final netlists::

   0           283      283       283       yes  PASS
   128         290      290       290        no  PASS
   135         291      291       291        no  PASS
   scan: 136 chains, lengths 283 to 291 (within 1.4% of 287.0), 38669 flops on chains
   SCAN PASS: 136 chains

Before the stitch, seven chains were tied low and the check failed with
lengths 161 to 259 (23.3%).

4 Not checked
=============

Shift timing is judged by sign-off's shift mode and the flat timing run,
not by this check, which simulates without delays.
