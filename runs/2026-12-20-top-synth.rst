.. ---------------------------------------------------------------------------
.. 2026-12-20-top-synth.rst    first synthesis of the top level
.. ---------------------------------------------------------------------------

===============================
Run 2026-12-20: top, synthesis
===============================

1 Result
========

The top level ``nemunas_wb`` was synthesized at commit ``35d8bd0`` with the
eight slices as black boxes, timed by the slice's SS view from its placed run
(120.366 x 61.020 um), on four pinned threads (``make synth-top``). The
constraints are those of the capture mode at SS, with port delays counted
from the registers' mean clock arrival and port buffers to come in layout.
The figures are listed below; they count the top's own cells, not the
slices'.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Cells                           13,538 (plus 8 slices)
Registers and clock gates       5,531
Cell area                       2,486.1 um2
Timing by synthesis's layout    met with 16 ps to spare
estimate
Worst slack without wires or    -228.8 ps, skid control pointer to
buffering                       ``ready_q`` (fan-out 22 unbuffered)
==============================  ===========================================

The locked limits plan 36,000 cells for the top, of which the synthesized
netlist may hold 1.5 times; the placed count is given in *Run 2026-12-20:
top, placement*. The worst path without buffering runs from ``u_router.u_skid_fill.control_pointer`` through
the head decode and the arbiters to the skid buffers' ready registers. It is
a fan-out path that placement repairs (+276 ps once placed), so nothing went
back to the RTL.

2 Cause and fix
===============

The first synthesis, with the func constraints, missed the clock by about
4 ns and relaxed the whole clock (FLOW-042). Synthesis builds the test clock
mux ``u_tck_mux`` with a consensus term (clk and tck), so clk still reaches
every TAP register in timing while ``test_mode`` is 0. The TAP's inputs,
which the tester times against tck with 5 ns, were then timed against the
1 ns core clock.

The constraints now stop the deselected clock at the clock pins of the tck
registers (``set_sense -stop_propagation`` in ``clocks.sdc``), in every mode
and every tool. Synthesis also moved to the capture constraints, which hold
the tck domain to the 1 ns clock as sign-off does in that mode, and the
mission paths as func does. The runs are compared below.

==========================  ================  ================  ================
Figure                      func, no stop     func, stop        capture, stop
==========================  ================  ================  ================
Estimate of the layout      missed by         met, 17 ps        met, 16 ps
                            4,147 ps
Worst slack, no wires       -4,222.0 ps       -143.5 ps         -228.8 ps
Worst endpoint              ``u_tap.regs``    ``u_slice_0``     skid ready
                            from ``tms``      ``in_ext``
Cells                       13,536            13,529            13,538
==========================  ================  ================  ================

Lines from the logs::

   [FLOW-040] 13544 cells, 5525 of them registers, area 38767.1; the clock of 1000 ps is missed by 4147 ps, at clk, tck by 4151 ps
   [FLOW-040] 13546 cells, 5525 of them registers, area 38767.7; the clock of 1000 ps is met with 16 ps to spare

3 Checks
========

The early sign-off run on this netlist (``signoff run ... --early``) passes
its lock, exceptions, constrained and sdc checks in all five modes, with
95,648 timed endpoints and 22 exceptions. The design file
``designs/nemunas_wb.json`` did not exist yet, so the run read a draft of it
under ``build/``, with the same RTL files.

4 Not checked
=============

Equivalence of this netlist with the RTL was not run at the top, and the
top's scan chains are not stitched yet (``signoff/pending``).
