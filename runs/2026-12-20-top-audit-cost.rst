.. ---------------------------------------------------------------------------
.. 2026-12-20-top-audit-cost.rst    cost of sign-off's timing audit on the top
.. ---------------------------------------------------------------------------

=======================================================
Run 2026-12-20: top, cost of sign-off's timing audit
=======================================================

1 Result
========

The routed top ``nemunas_wb`` has 72,853 cells, eight ``wb_slice``
partitions timed by their views, and 10,703 ports, of which 6,107 are inputs
other than the clocks. Every figure here is of the routed top as it stood in
``build/nemunas_wb/6_final`` when this run began, at commit ``f0e09d1``.

Sign-off's timing audit, which feeds the clocks, sdc, constrained and
exceptions checks, costs 0.3 to 0.4 s for each input port and under 1 ms
for each output port, not 4.5 s a port. The audit searches from every input
twice, so a mode takes about 70 to 90 minutes at SS, not 13 hours. The
figure of 4.5 s came from the stopped run's log, whose elapsed time was
divided by the rows of the audit's second pass alone (section 2).

No choice of the project drives the cost. Without reference pins, without
the crossing exceptions, without the stop on the test clock mux or without
case analysis, a search from an input took as long as with them (section 3).
The reference pins do slow the audit's few whole-design searches, by about
six minutes a mode, but sign-off's port budgets require them. No change of
the constraints is proposed.

The own stand-in for the clocks check, ``make clocks-top``, passes in func,
mbist, shift and tap, and misses in capture: ``u_tap.regs[160]``, which
launches ``scan_out[135]``, is clocked 124.3 ps after the mean arrival of clk
at SS, against a bound of 50 ps (section 4). The early run on the routed
database gives SIGNOFF PARTIAL, with sdc, constrained and exceptions passing
in every mode, in 38 minutes (section 5).

2 The stopped audit
===================

The whole run at commit ``ab19d5f`` left the audit's scripts and facts in
``build/signoff/nemunas_wb/timing/MODE/SS/``; they were read, not run again.
The audit searches each port alone, with ``find_timing_paths -path_delay
min_max -from PORT`` for an input and ``-to PORT`` for an output. It does so
once before its held-back exceptions are replayed and once after. Its
facts file was at the point below when the run was stopped.

=====  ======================  ========  ===========  ============  ========
Mode   Constraints read back   Stopped   First pass   Second pass   Elapsed
=====  ======================  ========  ===========  ============  ========
func   14:59:18                15:43:35  10,703       576           2,657 s
mbist  15:01:10                15:43:41  10,703       234           2,551 s
=====  ======================  ========  ===========  ============  ========

Both passes take the ports in the same order, inputs first, and the 576
ports of the second pass in func are all inputs (``alu_addr[0]`` to
``alu_data[1431]``). In func, 6,683 searches from inputs and 4,596 to
outputs therefore ended within 2,657 s, which is at most 0.40 s for a
search from an input. The figure in the sign-off record of the closed top,
about 4.5 s a port, is 2,657 s over the 576 rows of the second pass.

3 Own timing sessions
=====================

``make port-search-top`` (``flow/timing/port_search.tcl``) reads the routed
DEF in OpenROAD on one thread at SS (the kit's LVT and SLVT Liberty and the
macros' SS views), then the route's SPEF, then a mode's constraints with
``::clock_tree_built`` at 1, propagated clocks and the SPEF again, as the
audit does. It times the audit's search from and to each of about 200
input and 200 output ports spread evenly over the ports sorted by name,
then a few searches over the whole design. ``SEARCH_SDC`` named a copy of
``func.sdc`` under ``build/audit-cost/sdc/`` for each change below; no copy
was committed. The sessions ran one to three at a time on cores 12 to 14
while the machine carried other jobs, and times of the same search spread
by up to 30% between sessions.

The variants of the constraints are listed below.

================  ==========================================================
Variant           Change in the copy of ``func.sdc``
================  ==========================================================
func              none
no reference pin  ``at_mean_arrival`` gives ``-clock`` alone after sourcing
no exceptions     ``crossings.sdc`` not read, as in the audit's first pass
no sense stop     the ``set_sense`` line on the test clock mux left out
no case analysis  the three ``set_case_analysis`` lines left out
================  ==========================================================

The times are listed below; the last column is the reading of the wires
and the constraints together.

================  ==========  =========  ==========  =========  ===============  ========
Variant           From input  To output  All inputs  All ends   clk registers,   Reading
                  each        each       at once                late and early
================  ==========  =========  ==========  =========  ===============  ========
func              0.41 s      0.2 ms     32 s        86 s       82 s, 79 s       196 s
no reference pin  0.37 s      0.2 ms     26 s        21 s       7.0 s, 7.2 s     51 s
no exceptions     0.28 s      0.2 ms     26 s        62 s       74 s, 77 s       133 s
no sense stop     0.30 s      0.1 ms     26 s        68 s       76 s, 77 s       139 s
no case analysis  0.52 s      0.2 ms     36 s        107 s      98 s, 108 s      154 s
================  ==========  =========  ==========  =========  ===============  ========

Earlier sessions of a draft of the same script gave 0.28 to 0.78 s from an
input over the same five variants. In them a search from a register clock
pin (``u_release.reg_q[37]``), which has no port delay at all, took 0.75 to
1.72 s, and the searches from ``test_mode`` and ``scan_en``, which find no
path, ended in 0.9 to 2.8 s. A search from an input costs about the same
whatever its cone, and one from a register costs as much. The price is the
timer's own for a search that starts at named points on a graph of this
size. None of the four changes of the constraints made it clearly cheaper;
leaving out case analysis made it dearer, because the test logic is then
live.

The reference pins that ``at_mean_arrival`` puts on every port delay slow
the searches over the whole design 4 to 12 times, and the reading of the
SDC by one to two minutes. The audit makes a few such searches (registers
to their own clock in each pass, all endpoints once), some six minutes a
mode. They are what sign-off's help on timing prescribes for port budgets
after the tree, so they stay. The hazard of the closing help, an input
that selects the clock ahead of its reference pin, did not show:
``test_mode`` and ``scan_en`` are held by case analysis or carry no delay,
and their searches ended.

From these figures, a whole run's audit of one mode at SS takes about
2 x 6,107 x 0.3 to 0.4 s, some 60 to 80 minutes, plus about ten minutes for
the rest. The stopped run started four audits at a time, so the five modes
need about three hours once the audits start. This is an estimate and was
not run.

4 Own clocks check
==================

``make clocks-top`` (``flow/timing/rules.mk``, ``flow/timing/clocks.tcl``)
stands in for sign-off's clocks check until that check reports on the
routed top. It reads a saved stage, ``6_final`` by default, in one timing
session for each mode and corner, and judges the items below. Any miss, a
session that cannot run or a report that is missing fails the target.

- Tree: every register clock pin that a clock reaches is driven by a buffer
  or inverter, and leads back through the tree to that clock's port; the
  clock is propagated and arrives later than its edge.
- Slew: every clock pin but the macros' within 60 ps at TT.
- Port registers: every register on a port path that a port delay times is
  within the bound of the mean arrival of its clock, at SS, TT and FF. The
  mean counts every rising-edge register but macros and clock gates,
  midway between early and late arrival. Paths under ``set_max_delay`` count
  from no clock edge and are left out.

The limits are those that sign-off's help on timing gives for ASAP7:
60 ps of clock slew at TT, and 5% of the period or 30 ps, whichever is
more. The slice's whole run read the same bound as 0.05 ns at 1 ns and
0.5 ns in shift (``port_skew`` items), which sets the 5% as binding; the
check takes 50 ps for clk, 500 ps for clk in shift and 1,000 ps for tck.

The results on the routed top are listed below, as worst offset from the
mean at SS, TT and FF.

=======  =====================  ==========  ==============================  ========  ======
Mode     Tree (pins, buffers)   Slew (TT)   Port registers of clk           Bound     Result
=======  =====================  ==========  ==============================  ========  ======
func     clk 5,481 (5 to 10),   49.0 ps     18.7, 10.1, 7.7 ps of 3,417;    50 ps     pass
         tck 180 (2 to 4)                   tck 69.4, 51.2, 40.1 of 10      1,000 ps
mbist    as func                49.0 ps     as func                         as func   pass
tap      as func                49.0 ps     as func                         as func   pass
shift    clk 5,661 (5 to 12)    49.0 ps     124.3, 91.6, 72.1 ps of 3,418   500 ps    pass
capture  clk 5,661 (5 to 12)    49.0 ps     124.3, 91.6, 72.1 ps of 3,418   50 ps     MISS
=======  =====================  ==========  ==============================  ========  ======

The mean arrival of clk in func is 366.5, 280.6 and 232.5 ps at SS, TT and
FF. Sign-off's procedure ``mean_clock_arrival``, in an OpenROAD session at
SS, gave 366.59 ps for clk and 171.49 ps for tck, against the check's 366.5
and 161.2 ps. The 10.3 ps on tck was not traced.

The capture miss, from the report::

   ports/capture/SS/clk  MISS 124.3 ps (at most 50.0) at u_tap.regs[160]$_DFF_PP1_/CLK,
                         arrival 495.1, mean 370.8 of 5524 registers; 1 of 3418 port registers over

``u_tap.regs[160]`` is the last flop of the TAP's segment, which ends scan
chain 135, and it launches ``scan_out[135]``. In the test modes its clock
comes from a leaf of the core tree through the test clock mux (an AOI222),
a buffer, an inverter and another buffer. The path meets setup with
265.8 ps to spare, but the register lies outside sign-off's bound, so
sign-off's clocks check is likely to fail ``capture`` in the same way once
it runs. A change of the constraints would hide it rather than mend it; the
mend lies in the layout, by ending chain 135 on a flop of the core tree
after the TAP's segment, or by balancing the mux's branch of the tree in
the test modes. Neither was tried.

The check was seen to fail on two bad inputs, each in func at TT.

==============================================  ======================================  ======
Fault                                           Item                                    Result
==============================================  ======================================  ======
``CLOCKS_PLANT=clk``: the clock pin of          ``tree/func/clk``: 1 not buffered or    FAIL
``u_mbist_ctrl.all_done`` moved onto the net    not reached
of port ``clk`` in the check's own session
``CLOCKS_SLEW_LIMIT=40``                        ``slew/func/TT``: 624 of 5,653 pins     FAIL
                                                over
==============================================  ======================================  ======

The router's log lines of the planted run are kept in
``tools/logs/2026-12-20-top-clocks.txt``.

5 Early run on the routed database
==================================

The early run took the routed DEF, a copy of ``build/nemunas_wb/6_final.def``
with the same MD5 sum (``signoff run signoff/nemunas_wb.toml --early DEF
--out build/signoff/early_routed``), and ended in 38 minutes with SIGNOFF
PARTIAL. Its audits took 11 to 12 minutes a mode: an early run traces the
bits of a bus that the SDC names alike together (sign-off's help on early
runs), where a whole run searches each bit alone. The checks
are listed below::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 190 s
         note: only taps were judged, by the rows and by the 72853 of 72853 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 2230 s
   PASS  constrained  40 of 40 items passed, 2245 s
         note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
   PASS  sdc          48 of 48 items passed, 2290 s
   SIGNOFF PARTIAL nemunas_wb (not signed off): 5 passed

The items of the three timing checks are summed up below.

===========  ===========================================================
Check        Items
===========  ===========================================================
sdc          read, no_help, derate, period, uncertainty, input_delay,
             output_delay, driver and load in each of the five modes at
             three corners; target/clk 1 ns and target/tck 20 ns;
             unmatched 0
constrained  views 0; in each mode 0 inputs without an input delay, 0
             outputs without an output delay, 0 register clock pins
             without a clock, 0 unconstrained endpoints, 0 loop cuts
             without set_disable_timing, 0 generated clocks that miss
             their master, every path between clocks timed or bounded;
             inputs, port_hold, held and registers 0
exceptions   0 of 22 exceptions without a reason, 0 of 22 matching no
             path, no blanket
===========  ===========================================================

As the early run's help says, it judges neither latencies, reference pins
nor what a port delay counts from, and its clocks are ideal; only a whole
run settles those.

6 Not checked
=============

Sign-off's own clocks, sdc, constrained and exceptions checks have still not
run on the routed top; the three hours of section 3 are an estimate. The
own check times with the router's timer and the route's SPEF, not sign-off's
fresh extraction, and takes the register's arrival from the rising edge at
its pin, less half a period for a falling-edge register. It finds port
registers from one search from every input with one path an endpoint, and
from the fan-in of every timed output. Only one layout was measured, and no
other graph size was tried to show how the price of a search grows with it.
