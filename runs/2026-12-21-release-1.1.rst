.. ---------------------------------------------------------------------------
.. 2026-12-21-release-1.1.rst    make signoff from a clean clone, release 1.1
.. ---------------------------------------------------------------------------

=================================================
Run 2026-12-21: release 1.1, whole sign-off
=================================================

1 Result
========

``make signoff`` ran once from a clean clone of commit ``2dec6cf``, with
an empty build folder, from 05:28 to 07:27 UTC (1 h 59 min), with sign-off 1.6d,
and ended with ``signoff: every step passed``.

=========================  ==================================================
Step                       Printed result
=========================  ==================================================
Sign-off, ``wb_slice``     SIGNOFF PASS wb_slice: 29 passed; not applicable:
                           frozen, antenna, rebuilt, levels, faults
Sign-off, ``nemunas_wb``   SIGNOFF PARTIAL nemunas_wb (not signed off): 26
                           passed; not applicable: frozen, antenna,
                           rebuilt, faults; not run: clocks, sdc,
                           constrained, exceptions
``make ir-top``            VDD 10.70 mV, 1.53%; VSS 11.70 mV, 1.67% (limit
                           1.8%): pass
``make scan-slice``,       SCAN PASS: 16 chains; SCAN PASS: 136 chains
``make scan-top``          (283 to 291, within 1.4%)
``make scan-faults``       swapped, open and shortened chains planted in the
                           slice and the top: each found as planted
``make mbist-slice``,      MBIST PASS: 10 runs (9 of 9 macros caught);
``make mbist-top``         MBIST PASS: 14 runs (8 of 72 macros planted,
                           one in each slice, each caught)
``make vt-slice``,         VT PASS: slice 0.2%, the top's own cells 27.6%,
``make vt-top``            whole die 11.2% (220,439 cells)
``make reset-x``           RESET_X PASS: 93 outputs known
``make flat-top``          passes in all five modes: setup -0.0 ps at SS,
                           hold +3.0 ps at FF
``make check-slice``,      check_floorplan: PASS, 0 faults; every top
``make check-top``         floorplan check PASS
``make clocks-top``        clocks: PASS in all 15 mode and corner sessions;
                           clock-pin slew 58.9 ps at TT, port registers
                           within 8.9 ps of the mean at SS
=========================  ==================================================

The final DEFs of both levels are byte for byte those of release 1.0 (top
``17d8182a``, slice ``f58e35cb``, the first 16 hex digits of their
SHA-256): only the slice's abstract differs, whose 22 M6 supply shapes are
now 286 pieces.

2 The drop
==========

Sign-off's ``ir`` check passed: 1.5046% on VDD (10.5 mV at
``clkbuf_0_clk``, (1.566, 102.33)) and 1.521% on VSS (10.6 mV at
``rebuffer218640``, (28.458, 51.3)), at the workload's 240.39 mW with each
slice counted at the 19.48 mW of its own run. Both worst points are the
top's own cells in the west head. On the same layout and power, with one
shape a strap, release 1.0 had read 2.4906% and 2.4274% at the centres of
``u_slice_4`` and ``u_slice_5``; its top's own worst pins had read 1.51%
and 1.48%.

Two runs of the check alone on the working build, with a 12-piece copy of
the abstract and with the flow's own, had read 1.41% and 1.38%, and 1.42%
and 1.37%. They counted each slice at 0 W, since that build held no run of
the slice's own sign-off, so they gave the top's own drop without the
slices, not a test of the pieces; the rows in ``signoff/pending`` were
taken out on that reading, and this run is the first to show the check
passing with the slices' current.

With the slice's own drop (0.30% and 0.41%) added and both scaled to 1.25
times the workload's power, the requirement's figure is 2.25% on VDD and
2.41% on VSS, against 3%. The figures rest on the macro power estimate.

3 Figures against the README
============================

Every figure that the run printed and that the README gives was compared
with it; they agree, and apart from the drop they are those of release 1.0.

4 The timing audits
===================

The four audits were not run again: the final DEF is the one on which
``make -j5 audit-top``, ``make early-final-top`` and ``make clocks-top``
ran for release 1.0 (*Run 2026-12-21: release 1.0, whole sign-off*,
sections 4 to 6), and ``make clocks-top`` ran again in this run.
