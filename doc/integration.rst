.. ---------------------------------------------------------------------------
.. integration.rst    notes for chip integration
.. ---------------------------------------------------------------------------

=============================
Nemunas-WB Integration Notes
=============================

1 Block
=======

``nemunas_wb`` is one hard block a streaming multiprocessor. It contains
eight copies of the hardened partition ``wb_slice``, four in R0 (north row)
and four mirrored about the x axis (south row), and 72 ``fakeregfile_64x64``
macros. The ports, registers and ordering rules are defined in *Nemunas-WB
Interface*; this document gives what the SM around the block must provide.

2 Schedulers
============

The sub-core schedulers must keep the three interface rules of the
specification (*Nemunas-WB Load-Return Writeback Stage*, section 2): each half
of a register in exactly one fragment, mask 0 for a half without active lanes;
at most 96 registers outstanding on one bank; no ALU result and load
outstanding to one bank address. A scheduler stops issuing ALU results to a
bank in the cycle after it sees that bank's ``hold_alu`` high. Results already
issued are still written, so the ALU pipeline's depth ahead of the block does
not matter to the block.

3 Clocks and resets
===================

The clocks and resets are listed below.

===========  =========================================================
Signal       Requirement
===========  =========================================================
``clk``      1.0 GHz in mission and at-speed test, 100 MHz in scan
             shift; the block's tree is balanced to its own registers
``tck``      at most 50 MHz, asynchronous to ``clk``; may stop
``rst_n``    asynchronous assertion, held low at least 6 ``clk`` cycles;
             synchronized inside
``trst_n``   asynchronous; resets the TAP with ``tck`` stopped
===========  =========================================================

The cycle counts of a core reset (edges E+5, R+5 and R+6) are given in the
specification, section 5.3. A transfer accepted in the first five edges after
``rst_n`` falls is discarded.

4 Test
======

In scan mode ``test_mode`` is high, ``scan_en`` selects shift, and the TAP's
registers are clocked from ``clk``. There are 136 chains: chain 16b+k is slice
b's chain k, and chains 128 to 135 are the top's. The chain description
(lengths, order, lockup latches) is written by the layout flow with each
netlist. MBIST is run through the TAP: load the instruction MBIST_START (1000),
shift 1 and pass Update-DR, wait about 2 us, then load MBIST_STATUS (1001) and
read 73 bits; bit 0 is done and bit 1+9s+m is the fail flag of slice s, macro
m. Functional traffic stops during the run and resumes with empty buffers.

5 Physical
==========

Return streams, the scan inputs, ``scan_en``, ``test_mode``, ``clk`` and
``rst_n`` are on the west edge; releases, ``hold_alu``, the TAP and the scan
outputs on the east edge; ALU and bank ports of slices 0 to 3 on the north
edge and of 4 to 7 on the south edge, in lane order over their slice. The
block routes signals up to M7 and uses M8 and M9 for its power mesh, which
expects bumps at 50 um pitch with VDD and VSS in a checkerboard.

6 Hand-off views
================

The layout flow writes the views below under ``build/``. The slice's views are
in ``build/wb_slice/views``; those of the top follow its routing.

=====================  ====================================================
View                   Content
=====================  ====================================================
GDS                    merged layout; the macros are abstract cells
LEF                    abstract for placement and routing
Liberty                timing model at SS, TT and FF, each from a session
                       of its own and an SDC without driving cells
Netlist                the final Verilog netlist
SPEF                   parasitics extracted from the final layout
SDC                    the constraints of each mode under ``constraints/``
=====================  ====================================================

Every timing figure that involves the macros rests on their typical view,
scaled for SS and FF by the ratios measured on the kit's standard cells, and
is an estimate; so is every power and IR figure, which takes 1.2 mW a macro.
