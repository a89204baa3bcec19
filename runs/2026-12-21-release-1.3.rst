.. ---------------------------------------------------------------------------
.. 2026-12-21-release-1.3.rst    make signoff from a clean clone, release 1.3
.. ---------------------------------------------------------------------------

=================================================
Run 2026-12-21: release 1.3, whole sign-off
=================================================

1 Result
========

``make signoff`` ran once from a clean clone of commit ``6a5ea96``, with an
empty build folder, from 2026-12-21 23:10 to 2026-12-22 01:50 UTC (2 h 40
min, ``real 160m2s``), with sign-off 1.6d and no ``--record``, so that
both levels' record checks
compared their figures with ``runs/signoff.csv``. It ended with
``signoff: every step passed``. The final DEFs have the SHA-256 prefixes
``14530abccba8b164`` (top) and ``f58e35cb23b71272`` (slice), those of the
layout of commit ``0ed9008``.

The printed results of every step are listed below.

============================  ==================================================
Step                          Printed result
============================  ==================================================
Sign-off, ``wb_slice``        SIGNOFF PASS wb_slice: 29 passed; not applicable:
                              frozen, antenna, rebuilt, levels, faults (record
                              16 of 16 compared)
Sign-off, ``nemunas_wb``      SIGNOFF PASS nemunas_wb: 30 passed; not
                              applicable: frozen, antenna, rebuilt, faults
                              (record 17 of 17 compared; 2 h 14 min)
``make ir-top``               VDD 10.10 mV, 1.44%; VSS 9.56 mV, 1.37% (limit
                              1.8%): pass
``make scan-slice``,          SCAN PASS: 16 chains; SCAN PASS: 136 chains
``make scan-top``             (283 to 291, within 1.4%)
``make scan-faults``          swapped, open and shortened chains planted in the
                              slice and the top: SCAN FAULT FOUND in each
``make mbist-slice``,         MBIST PASS: 10 runs; MBIST PASS: 14 runs (planted
``make mbist-top``            faults caught in 8 of 72 macros; 644 cycles from
                              start to done)
``make vt-slice``,            VT PASS: slice 0.2%, the top's own cells 27.8%,
``make vt-top``               whole die 9.8% (202,505 cells)
``make reset-x``              RESET_X PASS: 93 outputs known
``make flat-top``             passes in all five modes: setup -0.0 ps at SS,
                              hold +1.7 ps at FF (kit-rule extraction of both
                              levels)
``make check-slice``,         check_floorplan: PASS, 0 faults; every top
``make check-top``            floorplan check PASS
``make handoff``              hand-off: build/handoff/wb_slice and
                              build/handoff/nemunas_wb
``make handoff-check``        every check passed (abstract 0 faults; SS, TT,
                              FF 0 faults each)
``make handoff-sdc-check``    every port of every mode and corner has the same
                              slack (27 of 27, largest difference 0.00 ps)
============================  ==================================================

2 Sign-off lines
================

The verdict and figures of the slice::

    PASS  slack        72 of 72 items passed, 42 s
    PASS  ir           2 of 2 items passed, 211 s
    PASS  clocks       20 of 20 items passed, 292 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_fragments_per_cycle=2.636 bench_cycles=3000 synth_cells=11977
      die_area_um2=7344.7 core_area_um2=6957.6 cell_area_um2=2476.6
      wire_length_um=1.1061e+05 power_mw=19.476 period_ns=1
      setup_slack_ns=0.042602 hold_slack_ns=0.003671 timed_endpoints=38310
      exceptions=10 excepted_endpoints=0
    SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict and figures of the top::

    PASS  electrical   31 of 31 items passed, 1671 s
    PASS  slack        99 of 99 items passed, 1672 s
    PASS  ir           2 of 2 items passed, 5933 s
    PASS  exceptions   3 of 3 items passed, 7628 s
    PASS  clocks       34 of 34 items passed, 7628 s
    PASS  constrained  40 of 40 items passed, 7630 s
            note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
    PASS  sdc          48 of 48 items passed, 7649 s
    PASS  routing      6 of 6 items passed, 8046 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_fragments_per_cycle=2.636 bench_cycles=3000 synth_cells=13540
      die_area_um2=1.0901e+05 core_area_um2=1.0843e+05 cell_area_um2=7380.4
      wire_length_um=1.7005e+06 power_mw=219.84 period_ns=1 setup_slack_ns=0
      hold_slack_ns=0.001631 timed_endpoints=1.2314e+05 exceptions=22
      excepted_endpoints=1603 max_delays_ns=11
    SIGNOFF PASS nemunas_wb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ir items read ``drop/VDD 1.4603 % (at most 1.8), 10.2 mV at
clkbuf_0_clk`` and ``drop/VSS 1.275 % (at most 1.8), 8.93 mV``; its clocks
items, ``slew/func/TT 45.989 ps (at most 60)`` and ``port_skew/func/SS/clk
0.010572 ns (at most 0.05)``.

3 Compared with the README
==========================

Every figure and verdict above was compared with the README's table and
text, the release notes and the integration notes, which were written from
this run: both verdicts, the slack, clocks, ir and power figures, the cell
counts (16,549; 70,113; 202,505), the threshold mix, the own drop, scan,
MBIST, flat timing and the hand-off checks agree. The hand-off SDCs'
reference registers equal those of this run's sign-off of the top in all
fifteen mode and corner sessions, and the SDCs name no file. The
slice's and top's final DEFs and netlists are those of the layout of
commit ``0ed9008``; the generated scan and MBIST tables under ``doc/`` were
written from the same netlists (their SHA-1 prefixes ``e487f193a898`` and
``d12347a1bff3`` match this run's).

4 What was not run
==================

The slice's timing views, which the top's layout and sign-off read, are
written from the layout tool's extraction, and no sign-off ran against
views from the kit-rule extraction (*Run 2026-12-21: extraction of the
routed top against sign-off's*, section 4). The DRC deck ran on the
windows that sign-off draws (noted in its lines above), not on the whole
die.
