.. ---------------------------------------------------------------------------
.. 2026-12-20-top-signoff.rst    whole sign-off of the routed top
.. ---------------------------------------------------------------------------

================================
Run 2026-12-20: top, sign-off
================================

1 Verdict
=========

The routed top of *Run 2026-12-20: top, clock tree, routing and ECO* was
signed off whole at commit ``c293eda`` (``signoff run
signoff/nemunas_wb.toml``), after the slice's own whole run had ended. The
layout is ``build/nemunas_wb/6_final.def`` with its GDS merged with the
slice's, and the slices are timed by the views of the routed slice. The
run started at 08:18. When this record was written, 90 minutes in, the
exceptions audit of func and mbist at SS was still running, and routing,
clocks, sdc, constrained, exceptions, levels, goals and record had not
reported, so the run has no verdict yet. It fails in any case on the
checks below. The checks that had reported are listed below.

===========  ======  ===============================================
Check        Result  Figure or note
===========  ======  ===============================================
lock         PASS
size         PASS    cells inside ``wb_slice`` not counted
design       PASS
structure    PASS    128 latches listed (the lockup latches)
bench        PASS
coverage     PASS
mutants      PASS
gatesim      PASS
crossings    PASS
placement    PASS
drc          PASS    227 of 1,134 windows
lvs          PASS    metal and vias traced to the cells' pins
power        PASS    each slice at the 19.43 mW of its own run
grid         PASS
macros       PASS
parasitics   PASS
corners      PASS
equiv        FAIL    128 slice ``scan_in`` pins (section 4)
rtl          FAIL    as equiv (section 4)
electrical   FAIL    1 of 31 items
slack        FAIL    81 of 99 items
ir           FAIL    0 of 2 items
antenna      N/A     the kit has no antenna rules
frozen       N/A     nothing frozen
rebuilt      N/A     no view listed
===========  ======  ===============================================

2 Failing items
===============

Each failing item stands in ``signoff/pending`` with its figure and cause.
Lines from the run::

   fail setup/func/SS: -0.19933 ns (at least 0), alu_data[1601] to u_slice_3/alu_data[65]; 9 of 19933 endpoints miss, by 1.085 ns in all
   fail output_setup/func/SS: -0.33304 ns (at least 0), u_slice_3/bank_data[53] to bank_data[1589]; 11 of 4596 endpoints miss, by 0.6126 ns in all
   fail hold/shift/FF: -0.069296 ns (at least 0), u_release.reg_q[57]$_DFF_P_/QN to u_tap.regs[0]$_DFF_PP0_/D; 21 of 19933 endpoints miss, by 1.052 ns in all
   fail setup/capture/SS: -0.20424 ns (at least 0), alu_data[1601] to u_slice_3/alu_data[65]; 10 of 19935 endpoints miss, by 1.129 ns in all
   fail hold/capture/SS: -0.062551 ns (at least 0), u_mbist_ctrl.result[33]$_DFFE_PP_/QN to u_tap.u_overflow_sync.stage2[5]$_DFF_P_/SI; 90 of 19933 endpoints miss, by 2.655 ns in all
   fail slew/func/SS: 152 pins over; worst _18349_/A 3.702 ns (at most 0.32), _18346_/A 3.701 ns (at most 0.32)
   fail capacitance/func/SS: 43 pins over; worst u_slice_3/bank_data[63] 38.29 fF (at most 23.04), u_slice_3/bank_data[94] 38.17 fF (at most 23.04)
   fail drop/VDD: 19.801 % (at most 1.8), 139 mV at output208705 (319.167, 0.27)
   fail drop/VSS: 10.669 % (at most 1.8), 74.7 mV at rebuffer270583 (222.048, 64.8)

3 Causes
========

The setup misses all end at the north port strip over ``u_slice_3``,
where the strip's cells stand up to 10 um from their pins and each net
there carries some 30 fF of detours (section 4 of the routing record). The
same nets break the capacitance limit at the slice's ``bank_data`` pins.

The slew miss of 3.7 ns lies on ``test_mode``, which one buffer carries to
the eight slices, the TAP's reset gate and the test clock mux across the
die. It is static in every mode, but the limit holds all the same.

The hold misses in shift and capture lie on scan paths into the TAP. The
flow repaired hold in shift and capture behind the tree only, and the
routing and the ECO, which time the func mode alone, moved them again.

The drop of the supplies is far over the 1.8% of the top. The worst VDD
point is an output buffer in the south port strip (319.2, 0.27) and the
worst VSS point a repeater at the spine's south edge (222.0, 64.8). The
top's M5 straps reach the M7 and upper mesh only through M6 straps 20 um
apart. The south strip has M6 only in short pieces near the east column,
so its rails are fed along M1 and M2 over some 300 um. Next to the south
slices the first VSS strap on M6 (y = 64) is cut by the slices' halo, so
the rows up to the next one (y = 84) hang on M5 alone. The mesh from M6 up
was not checked on its own.

4 Configuration fixed after the run
===================================

``equiv`` and ``rtl`` failed on the 128 slice ``scan_in`` pins, which the
lockup latches drive in the layout and the ports in the RTL. The
``[[inserted]]`` entry now holds them at 0 with ``scan_en``, since no
slice reads them while ``scan_en`` is low, and both checks pass in runs of
their own (``--only equiv,rtl --out build/signoff/top_logic``)::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
         note: compared only with scan_en = 0, u_slice_*/scan_in* = 0

5 Checks still to report
========================

A second run of the checks that had not reported (``--only
routing,clocks,sdc,constrained,levels,goals -j 8 --out
build/signoff/lead.top-rest``) was started at 10:13 on the same layout and
stopped at 10:59, before its end, with its timing audits of every mode and
corner still running two at a time. Routing, clocks, sdc, constrained,
exceptions, levels, goals and record of the routed top are therefore not
reported; a whole run of the top needs more than two hours here.

6 Not checked
=============

Flat timing across the slices is not judged here; ``make flat-top`` gives
it (*Run 2026-12-20: top, clock tree, routing and ECO*, section 5).
