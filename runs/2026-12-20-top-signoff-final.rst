.. ---------------------------------------------------------------------------
.. 2026-12-20-top-signoff-final.rst    sign-off and own checks of the final layout
.. ---------------------------------------------------------------------------

==========================================
Run 2026-12-20: both levels, final checks
==========================================

1 Result
========

The layout of commit ``759c96b`` (run K of *Run 2026-12-20: top, timing
correlation*, with the ECO rounds run again) was judged by the sign-off
command and by the project's own checks. The slice is the layout of commit
``f0e09d1``, byte for byte in its DEF. The results are listed below.

==============================  ==============================================
Run                             Result
==============================  ==============================================
Slice, whole sign-off           SIGNOFF PASS, 28 checks
Top, all but the four audits    SIGNOFF PARTIAL: 23 checks pass,
                                electrical and ir open (pending)
Top, the four timing audits     stopped at 23:35 without a verdict
Own checks                      all pass (section 3)
==============================  ==============================================

The top's flow read the final layout as below, in func at SS for setup and
at FF for hold.

=======================================  =============================
Figure                                   Final layout
=======================================  =============================
Setup, func, SS (flow's extraction)      -0.0 ps
Hold, every mode, FF                     +3.0 ps
Top cells                                88,047 (8,449 hold buffers)
SLVT share, top cells                    27.6%
=======================================  =============================

2 Sign-off
==========

The top's run was ``signoff run signoff/nemunas_wb.toml --only
project,function,logic,layout,decks,corners,parasitics,slack,electrical
--record -j 4 --out build/signoff/nemunas_wb`` (``make signoff-top``), from
21:00. It read the pending list of the start of the run, whose rows for the
drop and for slew still carried the figures of the first grid. Its checks
are listed below.

==============  =====================================================  =======
Check           Result                                                 Status
==============  =====================================================  =======
lock, size,     as required                                            pass
design
structure       7 of 7, after the ECO renamed the TAP's old scan        pass
                output net (an earlier run of this layout found two
                drivers on ``scan_out[135]``)
equiv, rtl      6 of 6 each                                            pass
bench,          15 of 15; 98.8% of lines and 97.9% of branches; 22     pass
coverage,       of 22
gatesim
mutants         30 of 30 and 20 of 20                                  pass
crossings       16 of 16                                               pass
placement,      4, 7, 7, 7 and 3 items                                 pass
lvs, grid,
macros, power
parasitics,     every mode at SS, TT and FF, 99 of 99 slack items:     pass
corners, slack  setup 0 ps (SS), hold +2.9 ps (FF), output setup
                +56.9 ps on ``hold_alu[0]`` (SS)
electrical      26 of 31: one pin of the ``scan_en`` tree,             open
                ``load_slew206483/A``, 0.363 ns against 0.32 ns at SS
                in every mode
ir              VDD 2.49% (17.4 mV at ``u_slice_4``), VSS 2.43%         open
                (17.0 mV at ``u_slice_5``) against 1.8%, with each
                slice's own 19.48 mW counted
routing, drc    6 of 6 and 3 of 3                                      pass
levels, goals   the slice's whole run on this GDS; both outline goals  pass
record          figures written to ``runs/signoff.csv`` (``--record``)   -
==============  =====================================================  =======

The drop and its two readings are in *Run 2026-12-20: top, IR drop*,
section 6. The slew miss sits on the ``scan_en`` tree, which the flow's
timing holds constant in every mode: the design repairs at placement and
behind the tree see it, with the case analysis freed, but the repairs on
the global routes and the ECO resize cells after them without seeing its
transitions.

3 Own checks
============

Each ran on the final netlists and layout (``CHECK_TOP_STAGE=6_final``).

=========================  =================================================
Check                      Result
=========================  =================================================
``make flat-top``          passes in func, mbist, shift, capture and tap:
                           setup -0.0 ps at SS, hold +3.0 ps at FF (+11.4 at
                           SS), shift setup +871.5 ps
``make scan-top``          136 chains of 283 to 291 bits (1.4%), 38,669
                           flops, shift passes
``make scan-slice``        16 chains of 258 and 259 bits, shift passes
``make scan-faults``       every planted fault (swapped, open, bypassed) is
                           found
``make mbist-top``         every macro passes; planted faults read as their
                           own bits through the TAP, resets during and after
                           a run behave as specified
``make mbist-slice``       every run passes
``make reset-x``           no control output unknown after reset
``make clocks-top``        passes in every mode at SS, TT and FF: clock-pin
                           slew 58.9 ps at TT (limit 60); port registers
                           within 13.4 ps of the mean in capture at SS
``make vt-top``            SLVT 27.6% of the top's cells, 0.2% of the
                           slice's, 11.2% of the die (limit 32%)
``make check-top``,        floorplan checks pass
``make check-slice``
=========================  =================================================

Flat timing passes where it had missed by 16.5 ps of setup and 1.5 ps of
hold. The top's flow keeps 6 ps more hold on the head's inputs and 3 ps in
the test modes' ECO rounds; the ``hold_alu`` paths, whose cause in the slice
was left as it was (*Run 2026-12-20: top, timing correlation*, section 6),
no longer appear among the ten worst paths of any mode. Why they gained was
not traced. The
capture miss of the own clocks check (``scan_out[135]`` launched 124.3 ps
after the mean) is gone, since chain 135 now starts with the TAP's segment.

4 Rebuilt after a mend
======================

After these runs, the rename of the TAP's old scan-output net moved from
the ECO into the scan stitch (commit ``12e322f``), with two changes that do
not touch the layout. Both levels were rebuilt from their netlists at eight
threads. The slice's final DEF is byte for byte the same. The top's cells,
supply wires and every net's pins and wires are the same, and every stage
reads the same timing, but its nets are named and numbered differently (the
port net of ``scan_out[135]`` now carries the port's name), so the DEF and
netlist differ in names. On the rebuilt top, ``make scan-top``, ``make
flat-top-func`` and ``make clocks-top`` in capture at SS pass; sign-off was
not run again on it.

5 What was not run or stays open
================================

- Sign-off's four timing audits on the final layout: their run
  (``--only clocks,sdc,constrained,exceptions -j 3 --out
  build/signoff/top_audit``) started at 21:01 and ran the audits of the
  five modes one after another; func's audit began at 22:02 and was in its
  second pass at 23:16. At that pace the five would have ended some six
  hours after the start, past the session, so the run was stopped at 23:35
  without a verdict.
- The drop with the slices' power and the slew of the ``scan_en`` tree,
  above; both stand in ``signoff/pending``.
- The flow's setup margin is 0 ps in its own timing.
- Release 1.0: ``make signoff`` was not run from a clean clone.
