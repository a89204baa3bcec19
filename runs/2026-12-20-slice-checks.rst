.. ---------------------------------------------------------------------------
.. 2026-12-20-slice-checks.rst    scan, MBIST, reset and Vt checks of the slice
.. ---------------------------------------------------------------------------

===================================================
Run 2026-12-20: slice, scan, MBIST and reset checks
===================================================

1 Result
========

The placed slice netlist ``build/wb_slice/5_place.v`` (sha256 ``582ef883``,
4,143 scan flops stitched at global placement) and its DEF (``90dde2cf``) were
checked at commit ``477f690`` with the targets of ``flow/checks/rules.mk``.
The netlist runs from X in four states with the kit's cell models and the
project's macro model. Every check passes. The results are listed below.

===============  =====================================================  ======  ========
Target           Figure                                                 Result  Time
===============  =====================================================  ======  ========
``scan-slice``   16 chains, 15 of 259 flops and one of 258, each out    PASS    4.1 s
                 after exactly its length
``mbist-slice``  March C- in 644 cycles, no flag clean, each of the     PASS    2.5 s
                 nine planted faults sets its own macro's flag alone
``reset-x``      93 control outputs known from edge E+5 to R+40         PASS    0.7 s
``vt-slice``     35 SLVT of 13,473 placed cells (0.3%), limit 32%       PASS    0.5 s
===============  =====================================================  ======  ========

2 Scan
======

Each chain is traced back from its ``scan_out`` bit through the netlist, with
``scan_en`` and ``test_mode`` held at 1, and the lengths are compared with the
stitch step's line in ``4_global.log``. A pseudo-random stream 355 bits long
is then shifted through all chains at once. The simulation must return it
at exactly the traced length, with one inversion for each QN-only scan flop,
so chain 0 (258 flops) passes the data true and chains 1 to 15 (259) invert
it. Lines from the report::

   0           258      258       258        no  PASS
   1           259      259       259       yes  PASS
   scan: 16 chains, lengths 258 to 259 (within 0.2% of 258.5), 4143 flops on chains
   SCAN PASS: 16 chains

3 MBIST and reset
=================

The slice's engine is driven from its ports (``mbist_en``, then a pulse on
``mbist_start``). The done flag and the fail flags hold for 16 cycles while
``mbist_en`` stays high, and done falls with it, as section 4.7 of the
specification requires. The reset check runs the top's RTL with TCK stopped
and ``trst_n`` asserted. It samples the 29 control outputs of the top and 8
of each slice (``in_credit``, ``bank_valid``, ``rel_valid``,
``rel_overflow``, ``hold_alu``, ``mbist_done``, ``mbist_fail`` and
``scan_out``) between edges, from edge 6 to edge 49 with ``rst_n`` released
at edge 9.

4 Bad inputs
============

Each check was run once on an input made bad on purpose. The inputs and
the outcomes are listed below.

======================  ===============================================  ======  =======================================
Check                   Bad input                                        Good    Bad
======================  ===============================================  ======  =======================================
``scan-slice``          ``.SI`` of ``u_tracker.entry_key[40][3]`` tied   PASS    FAIL: chain 2 loads a constant, 3,884
                        to ``1'b0`` by sed                                       flops on chains, output stuck at 0
``scan-slice``          the flop after it takes its ``.SI`` from the     PASS    FAIL: chain 2 is 258 long in the
                        flop before it, so one flop is skipped                   netlist and the simulation, 259 stitched
``mbist-slice``         ``CHECK_SIM_ARGS=+mbist_fault=u_sram_d2`` on     PASS    FAIL: clean run sets ``u_sram_d2``
                        the clean run (``MBIST_SLICE_RUNS=clean``)
``reset-x``             ``wb_release.sv`` with its reset test replaced   PASS    FAIL: ``rel_valid[0]`` to ``[7]``
                        by ``1'b0`` (``CHECK_TOP_RTL`` set to the RTL            unknown after edge 6
                        with that copy)
``vt-slice``            two in five logic cells of the DEF renamed       PASS    FAIL: 5,411 SLVT of 13,473 (40.2%)
                        from ``_L`` to ``_SL`` by awk
``scan-top`` and        no top netlist (``CHECK_TOP_STAGE=6_final``)     --      FAIL: no
``mbist-top``                                                                    ``build/nemunas_wb/6_final.v``
======================  ===============================================  ======  =======================================

The runs were made as below, each with its bad file under
``build/checks/bad/``::

   make scan-slice CHECK_SLICE_STAGE=cut CHECK_SLICE_NETLIST=build/checks/bad/5_place_cut.v
   make mbist-slice CHECK_SLICE_STAGE=defect MBIST_SLICE_RUNS=clean CHECK_SIM_ARGS=+mbist_fault=u_sram_d2
   make vt-slice CHECK_SLICE_DEF=build/checks/bad/5_place_slvt.def

5 Routed slice and top
======================

The same checks pass on the routed slice (``CHECK_SLICE_STAGE=6_final``,
sha256 ``65865a9c``): 16 chains of 258 and 259, ten MBIST runs, 113 SLVT
of 16,570 cells (0.7%).

The top's placed netlist in the build folder at the time (``4_place.v``,
sha256 ``8d1a00cb``) was run with the placed slice netlists inside. The
results are listed below.

==============  ==============================================================  ======
Target          Figure                                                          Result
==============  ==============================================================  ======
``scan-top``    chains 0 to 127 pass straight through the slices (258 or 259),  FAIL
                chain 135 (the TAP segment) passes at 161 with one
                falling-edge flop, chains 128 to 134 are tied low, no stitch
                line, 33,306 of 38,669 flops on chains, lengths 161 to 259
``mbist-top``   through the TAP: clean, ``u_slice_3,u_sram_d5`` and             PASS
                ``u_slice_6,u_sram_tag`` each set exactly their flag
``vt-top``      top cells 25.4% SLVT, whole die 6.5%                            PASS
==============  ==============================================================  ======

The scan failure is expected at this stage, because the top's chains, the
head segments and the lockup latches of section 12 of the specification
are not stitched yet.

6 Open items
============

The stitch line that ``scan-top`` compares with is read from the top's
layout log and is assumed to have the slice's form, one length for each of
the 136 chains. It must be checked once the top's chains are stitched.
``mbist-top`` plants faults in two of the 72 macros only. Timing is not
part of these runs (no delays, ``-nospecify``).
