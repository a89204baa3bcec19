.. ---------------------------------------------------------------------------
.. 2026-12-20-dft-checks.rst    scan and MBIST checks of the routed netlists
.. ---------------------------------------------------------------------------

============================================================
Run 2026-12-20: scan and MBIST checks of the routed netlists
============================================================

1 Result
========

Every scan and MBIST check passed on the routed netlists, and every planted
fault failed where it was planted. The checks ran at commit ``8fc72ba`` on
``build/nemunas_wb/6_final.v`` (SHA-1 starting ``40a01414589f``) and
``build/wb_slice/6_final.v`` (``d12347a1bff3``), one target after the other,
each with ``CHECK_TOP_STAGE=6_final CHECK_SLICE_STAGE=6_final``, and the
simulations on CPUs 12 to 14. Other layout and sign-off jobs shared the
machine (load average about 18), so the times are only a guide. The targets
are listed below.

=======================  ======  ==================================================
Target                   Time    Result
=======================  ======  ==================================================
``scan-slice``           11 s    16 chains of 258 and 259, pass
``scan-top``             76 s    136 chains of 283 to 291 (1.4%), 38,669 flops on
                                 chains, pass
``scan-faults``          274 s   five planted faults, each found in exactly its
                                 chains (section 2)
``mbist-slice``          9 s     10 runs, faults caught in 9 of 9 macros, 644
                                 cycles a run
``mbist-top``            160 s   14 runs, pass (section 3)
``reset-x``              2 s     93 outputs known
``scan-description``     74 s    136 chains, 38,797 cells, 46 clock gates
``mbist-description``    40 s    72 status bits, each traced to one macro
=======================  ======  ==================================================

2 Planted scan faults
=====================

``make scan-faults`` plants each case of ``tests/cases/scan_faults.csv`` in a
copy of the netlist under ``build/checks/scan-fault/`` and runs the trace,
the shift simulation and the judge on the copy. Lines of each report::

   swap in the slice (bit 100 of chains 3 and 11)
   3      -  259  -  -  FAIL  trace: starts at scan_in[11], not scan_in[3]; netlist length differs from the stitch; simulation: output follows chain 11's input after 259 cycles
   11     -  259  -  -  FAIL  trace: starts at scan_in[3], not scan_in[11]; netlist length differs from the stitch; simulation: output follows chain 3's input after 259 cycles
   SCAN FAIL: 2 of 16 chains failed

   open scan input in the slice (bit 50 of chain 7)
   7      -  259  -  -  FAIL  trace: net scan_fault_open has no driver; netlist length differs from the stitch; simulation: output unknown (64 of the last 64 cycles)
   SCAN FAIL: 1 of 16 chains failed

   bypassed cell in the slice (bit 200 of chain 12)
   12   258  259  258  no  FAIL  netlist length differs from the stitch; simulation: 258 cycles, stitched 259
   SCAN FAIL: 1 of 16 chains failed

   swap in the west head of the top (bit 10 of chains 40 and 97)
   40     -  284  -  -  FAIL  trace: starts at scan_in[97], not scan_in[40]; netlist length differs from the stitch; simulation: output follows chain 97's input after 284 cycles
   97     -  284  -  -  FAIL  trace: starts at scan_in[40], not scan_in[97]; netlist length differs from the stitch; simulation: output follows chain 40's input after 284 cycles
   SCAN FAIL: 2 of 136 chains failed

   bypassed cell in a top chain (bit 150 of chain 130)
   130  289  290  289  yes  FAIL  netlist length differs from the stitch; simulation: 289 cycles, stitched 290
   SCAN FAIL: 1 of 136 chains failed

Every other chain passed in each run, and each run closed with ``SCAN FAULT
FOUND``. The unmutated netlists passed (section 1)::

   scan: 136 chains, lengths 283 to 291 (within 1.4% of 287.0), 38669 flops on chains
   SCAN PASS: 136 chains

The shift testbench was already strong enough to show each fault: it drives
a different pseudo-random stream into every chain for the longest chain's
length and 96 cycles more. The judge was extended to name the chain whose
input a wrong output follows, to compare each simulated length with the
stitch and not only with the trace, and to pass a planted run only where
exactly its chains fail in simulation.

3 MBIST on the top
==================

``make mbist-top`` starts MBIST through the TAP and polls MBIST_STATUS every
400 core cycles. Its runs are listed below. Cycles are core cycles from the
start request to the status read that closed the run, and every run took 644
cycles from the slices' start to their done.

============  ========================  ====================  ======  =======
Reset case    Planted fault             Status read last      Starts  Cycles
============  ========================  ====================  ======  =======
none          none                      done, no flag         1       4,118
none          ``u_slice_0.u_sram_d0``   done, bit 1           1       4,118
none          ``u_slice_1.u_sram_d7``   done, bit 17          1       4,118
none          ``u_slice_2.u_sram_d2``   done, bit 21          1       4,118
none          ``u_slice_3.u_sram_d5``   done, bit 33          1       4,118
none          ``u_slice_4.u_sram_d4``   done, bit 41          1       4,118
none          ``u_slice_5.u_sram_d3``   done, bit 49          1       4,118
none          ``u_slice_6.u_sram_tag``  done, bit 63          1       4,118
none          ``u_slice_7.u_sram_d6``   done, bit 70          1       4,118
core_run      ``u_slice_1.u_sram_d1``   done, bit 11          2       4,426
core_between  ``u_slice_4.u_sram_tag``  done, bit 45          2       4,568
core_after    ``u_slice_7.u_sram_d1``   done, bit 65, as      1       5,706
                                        before the reset
tap_run       ``u_slice_2.u_sram_d4``   done 0, no flag       1       2,743
tap_after     ``u_slice_5.u_sram_d0``   done 0, no flag;      1       6,063
                                        bit 46 before
============  ========================  ====================  ======  =======

The reset cases pulse ``rst_n`` for 8 core cycles or ``trst_n`` for 40 ns:
during the run (300 core cycles after the slices' start), as soon as all
slices show done (before the status copy), or after the status read that
saw done, which is then read again.

Both MBIST targets were run again at ``d0097c7``, after the bench's macro
model had changed (``e88477e``), with the same reports (``mbist-slice`` 16 s,
``mbist-top`` 243 s).

The clean run measured 8 core cycles from the ``tck`` edge that sets the
request to ``mbist_en`` at the slices, and 647 cycles of ``mbist_en`` high.
Lines of the report::

   clean                  none                   none                      4118    644  PASS
   u_slice_3.u_sram_d5    u_slice_3,u_sram_d5    u_slice_3.u_sram_d5       4118    644  PASS
   tap_run-u_slice_2...   u_slice_2,u_sram_d4    none                      2743    644  PASS
   mbist: 14 runs, planted faults caught in 8 of 72 macros
   MBIST PASS: 14 runs

The judge failed, as it must, on copies of these logs named for another
macro or another reset case::

   core_run-u_slice_2.u_sram_d4   ...  FAIL  done is 0; wants u_slice_2.u_sram_d4; no reset line for case core_run
   tap_after-u_slice_7.u_sram_d1  ...  FAIL  done is 1; wants none; no reset line for case tap_after
   u_slice_3.u_sram_d4            ...  FAIL  wants u_slice_3.u_sram_d4
   MBIST FAIL: 3 of 4 runs

``make mbist-description`` failed on a copy of the top netlist with the
result registers of bits 0 and 1 exchanged::

   mbist bits: status bit 1 is u_slice_0/u_buffer.u_sram_d1.u_macro, the checks expect u_slice_0.u_buffer.u_sram_d0.u_macro
   mbist bits: status bit 2 is u_slice_0/u_buffer.u_sram_d0.u_macro, the checks expect u_slice_0.u_buffer.u_sram_d1.u_macro

4 Not checked
=============

The planted macro faults cover eight of the 72 macros at the top, one in
every slice, and all nine positions in the slice's own runs. The simulations
run without delays, so shift and MBIST timing rest on sign-off's modes and
the flat timing run. The per-cell order and polarity of the chain description
come from the same trace as the shift check and were not compared with a
simulation that reads each cell. The MBIST runs on the routed top start from
an idle block; a run with fragments buffered, a repeated start and a stopped
``tck`` were run only on the RTL.
