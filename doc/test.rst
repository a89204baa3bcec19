.. ---------------------------------------------------------------------------
.. test.rst    scan test setup of the routed block
.. ---------------------------------------------------------------------------

====================
Nemunas-WB Scan Test
====================

1 Design
========

Every flip-flop of ``nemunas_wb`` is on one of 136 scan chains. Chain 16b+k
starts at ``scan_in[16b+k]``, passes a segment of 25 flip-flops in the west
head of the top and a lockup latch, and then runs through chain k of slice b
to ``scan_out[16b+k]``. Chains 128 to 135 hold the remaining top flip-flops,
and chain 135 starts with the TAP's own segment, which the RTL scans through a
multiplexer ahead of D, so that a flip-flop of the core tree drives
``scan_out[135]``. The routed netlists of release 1.3 give 38,668 scan bits
in chains of 283 to 291 bits (``doc/scan_chains.txt``), and ``make scan-top``
in its release run, a clean clone of commit ``6a5ea96``, shifted all 136
chains.

The facts below come from the RTL, the shift and capture constraints of the
top, and a trace of the routed netlists (``build/nemunas_wb/6_final.v`` with
``build/wb_slice/6_final.v``). Chain lengths and order change with every
layout, so a pattern generator must read them from the generated chain
description (section 5), never from this document.

2 Test ports
============

The ports that the test setup drives are listed below.

=============  =====================  =====================  ====================================
Port           Shift                  Capture                Function in test
=============  =====================  =====================  ====================================
``test_mode``  1                      1                      static; clocks the ``tck`` domain
                                                             from ``clk`` and holds the TAP's
                                                             reset off
``scan_en``    1                      0                      scan enable of every scan cell and
                                                             test enable of every clock gate
``clk``        10 ns period           1.0 ns period          the only clock in test
``scan_in``    chain data             don't care             sampled at the rising edge of
                                                             ``clk``
``scan_out``   chain data             primary output         changes after the rising edge
``rst_n``      don't care             primary input          enters one synchronizer flip-flop
``trst_n``     don't care             don't care             held off inside by ``test_mode``
``tck``        don't care             don't care             deselected by the test clock mux
``tms``,       don't care             primary inputs         sampled by the TAP at the rising
``tdi``                                                      edge of ``clk``
``tdo``        chain data             primary output         changes after the falling edge of
                                                             ``clk``
=============  =====================  =====================  ====================================

3 Modes
=======

3.1 Test mode
-------------

``test_mode`` is static for the whole test. While it is high, the test clock
mux ``u_tck_mux`` passes ``clk`` to every register of the ``tck`` domain,
which all stand in ``u_tap``, and the TAP's reset is ``trst_n`` or
``test_mode``, so ``trst_n`` cannot reset the TAP. The slices do not read
``test_mode``.

3.2 Shift
---------

Shift runs at 100 MHz (``clk`` period 10 ns) with ``test_mode`` and
``scan_en`` high. Every scan cell then takes its scan input at the rising edge
of ``clk``, and every clock gate is open, because ``scan_en`` drives the test
enable of all 46 clock gates (five in each slice, two in each of the router's
three skid buffers). The tester has 30% of the period (3 ns) after the rising
edge to change ``scan_in`` and to sample ``scan_out``, which the shift
constraints time against the mean clock arrival at the registers.

Two kinds of cell in the chains take no shift cycle of their own:

* the 128 lockup latches ``scan_lockup_N`` (``DLLx1``) between each head
  segment and its slice, which are open while ``clk`` is low, and
* the TAP's ``tdo_q``, a flip-flop on the falling edge in the middle of chain
  135.

Each passes the bit of the flip-flop before it on to the next one within the
same cycle, so a chain of L bits shifts in exactly L cycles. The longest chain
sets the load, 291 cycles on the routed netlists. Loading one pattern and
unloading the previous one overlap.

3.3 Capture
-----------

Capture holds ``test_mode`` high and ``scan_en`` low. The scan cells then
take their functional data, and each clock gate follows its functional enable,
which comes from scan cells. The capture constraints time every path at a
``clk`` period of 1.0 ns, so the capture edges (one for a stuck-at pattern,
launch and capture for a transition pattern) can be 1.0 ns apart.

``scan_en`` is held by case analysis in capture and is timed only in shift,
where it must arrive within 3 ns of the rising edge of ``clk`` and settle for
the rest of the 10 ns period. Its changes are therefore placed at the shift
rate: after the last shift edge ``scan_en`` falls and a full shift period
follows before the first capture edge, and after the last capture edge
``scan_en`` rises and a full shift period follows before the first shift edge.

The primary inputs are sampled at the capture edges and the primary outputs
show the captured state. The 72 register-file macros are not scanned and have
no bypass, and their read data reach the bank-write path and the MBIST
compares, so a pattern generator that does not model them takes their outputs
as unknown.

4 Resets in test
================

Neither reset needs a particular value in shift or capture.

``rst_n`` reaches only the D input of ``u_reset_sync.u_sync.stage1``, the
first stage of the core reset synchronizer, through one port buffer. Every
core register resets synchronously from scan cells (the synchronizer, the
two-stage reset pipeline and each unit's local reset register), so the reset
state of the core is set by the pattern. In shift the value of ``rst_n`` is
not used; in capture it is captured into that one cell.

``trst_n`` resets the TAP's registers asynchronously, through ``trst_n`` or
``test_mode``, so with ``test_mode`` high its value does not matter. The
description script checks on the netlists that no chained cell's asynchronous
clear or preset can act in shift or in capture with ``trst_n`` and ``rst_n``
left free. The shift testbench holds ``trst_n`` low and ``rst_n`` high.

5 Chain description
===================

The chain description is generated from the routed netlists by ``make
scan-description`` (``scripts/scan_description.py``) and is committed with
each netlist that it describes. Its first line names the netlists and the
start of their SHA-1. It has two files.

``doc/scan_chains.txt`` lists each chain with its ports, its length in shift
cycles, whether ``scan_out`` shows the complement of the bit applied at
``scan_in``, its cells by mission clock domain, its lockup cells with the bit
they follow and their place, and then each clock gate over chained cells with
its test enable and the value of that enable in shift and capture.

``doc/scan_chains.csv`` has one row a cell, in shift order from ``scan_in``.
Its columns are listed below.

===============  =================================================================
Column           Content
===============  =================================================================
``chain``        chain number, the index of its ``scan_in`` and ``scan_out`` bits
``order``        place along the chain from 1 at ``scan_in``, lockup cells included
``bit``          scan bit from 1 at ``scan_in``; empty for a lockup cell
``cell``         instance path, with ``/`` after a slice instance
``master``       library cell
``kind``         ``flop``, ``lockup latch`` or ``falling-edge flop``
``domain``       mission clock of the cell, ``clk`` or ``tck``
``inverted``     1 where the cell's scan input carries the complement of the bit
                 applied at ``scan_in``
``clock_gates``  clock gates between the cell and ``clk``, nearest first
===============  =================================================================

For a chain of L bits, the bit applied at ``scan_in`` in load cycle k (from 1)
ends in bit L - k + 1. The value that cell b captures reaches ``scan_out``
after L - b unload edges, and it appears complemented where the chain's
``inverted`` (summary) and the cell's ``inverted`` (cell row) differ.

6 Verification
==============

The checks that cover this setup are listed below. Each reads the netlists
that the layout flow left in ``build/``, of the stage that
``CHECK_TOP_STAGE`` and ``CHECK_SLICE_STAGE`` name (``6_final`` for the
routed block), and fails if one is missing.

=========================  ===================================================
Target                     Check
=========================  ===================================================
``make scan-slice``        trace and shift simulation of the slice's 16 chains
``make scan-top``          trace and shift simulation of all 136 chains,
                           lengths against the stitch, balance
``make scan-faults``       the same on netlist copies with a planted swap,
                           open or bypass; passes only if exactly the planted
                           chains fail
``make scan-description``  regenerates the chain description
=========================  ===================================================

The shift testbench drives a different pseudo-random stream into every chain
for the length of the longest chain and 96 cycles more, and the judge finds
the delay and polarity at which each output follows its own input over at
least 64 cycles. A swapped chain therefore follows another chain's input, an
open one gives an unknown or constant output, and a shortened one shows a
delay that differs from the stitched length. The planted cases stand in
``tests/cases/scan_faults.csv``, and their results are in the run record of
the checks (*Run 2026-12-20: scan and MBIST checks of the routed netlists*).

The description itself is checked only through the same trace that the shift
check uses. The per-cell polarity and order have not been compared against a
simulation that reads each cell's state.
