.. ---------------------------------------------------------------------------
.. 2026-12-22-eco-function.rst    release 1.5's change of function, patched copy
.. ---------------------------------------------------------------------------

======================================================
Run 2026-12-22: release 1.5's change of function (ECO)
======================================================

1 Cause
=======

Release 1.5 changes two functions at the top level. The TAP's IDCODE becomes
0x14E57001 (version field 1), and an aging limit of 0 turns aging off, where
release 1.4 stored it as 1 and acted on it as 1. The RTL, the model and the
testbench are frozen, so the change stands as ``eco/function.patch``, which
``make eco-src`` applies to a copy in ``build/eco/src``. The review findings
19 to 24 (*Nemunas-WB Design Review*, section 1) shaped the patch before it
was built.

2 What ran
==========

Every run below used the files of commit ``8881ea7`` in a clean working
copy, whose patch equals that of ``1163d41``. The machine was shared, so the
simulator ran under ``nice -n 19`` on CPUs 12 to 14 with two threads, and
sign-off with ``-j 2``. The commands are listed below.

=============================================  ==================================================
Command                                        Work
=============================================  ==================================================
``make eco-src eco-bench eco-unpatched``       patch the copy, run its 14 bench runs in the
                                               simulator, run the two new runs on the
                                               committed RTL
``make eco-signoff``                           sign-off's lock, design and bench checks on the
                                               copy (Verilator), out in
                                               ``build/signoff/eco.function``
``make reset-x`` with the copy's RTL           the four-state reset check of the patched top
=============================================  ==================================================

The faulty copies and the extra seeds of section 3 ran in the simulator by
hand, with the same files and settings. The patch applied with no offset or
fuzz. Two damaged copies of the patch,
one with a hunk moved by seven lines and one with a changed context line,
each stopped ``make eco-src`` with its message.

3 Results
=========

3.1 Patched copy
----------------

The summary of ``make eco-bench`` is below. The last run is the entry that
the copy's design JSON gives sign-off, since sign-off takes twelve runs at
most.

.. code-block:: text

   aging_off: pass (BENCH PASS)
   idcode: pass (BENCH PASS)
   aging_off-then-idcode: pass (BENCH PASS)
   eco-bench: 14 of 14 runs passed

The eleven runs of release 1.4 pass. Ten of them take as many edges as the
committed RTL and bench take in the simulator (for example ``mbist`` 40,183
and ``tracker`` 7,130). ``random +seed=7`` takes 1,910 edges against 1,709. Its random packets write aging
limits, 0 among them, so arbitration and the stimulus's timing move. The
committed bench against the patched RTL gives the same 1,910 and passes.

The figures that the new runs print are listed below.

=============================================================  =====
Figure                                                         Value
=============================================================  =====
``aging_off``: contested decisions under limit 0               511
``aging_off``: decisions that a limit of 1 would make          508
otherwise
``aging_off``: limit 0 written while a head was aged           2
``aging_off``: packets at the fill head beside other heads     4
``aging_off``: aged wins (limits 8, 1 and 3, and 8 after the   334
core reset)
``idcode``: IDCODE reads passed (four ``trst_n`` pulses, a     6
TMS reset and an instruction scan)
=============================================================  =====

Sign-off's checks on the copy gave the lines below. Its bench check ran the
twelve runs in Verilator, in 2.61 s of simulation.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 37 s
   SIGNOFF PARTIAL nemunas_wb (not signed off): 3 passed; not run: coverage, mutants, ...

The four-state reset check of the patched top printed ``RESET_X PASS: 93
outputs known``.

3.2 Committed RTL
-----------------

``make eco-unpatched`` runs the patched model and bench against the RTL as
committed. Both new runs fail in their own check:

.. code-block:: text

   aging_off: fails as expected (BENCH FAIL: 688 errors; first: ERROR 1 [arbiter] edge 388:
     slice 2, cycle after edge 384: stream 0 launched, stream 2 should win
     (limit 0: s0 age 2 s1 age 0 s2 age 0))
   idcode: fails as expected (BENCH FAIL: 7 errors; first: ERROR 1 [tap] edge 1086:
     first DR scan after a trst_n pulse of 1 cycles: IDCODE 04e57001, expected 14e57001)

3.3 Before and after
--------------------

The table gives each run on the RTL of release 1.4 and on the patched RTL,
with the patched bench unless the row names another.

================================================  =====================  =====================
Run                                               Release 1.4 RTL        Release 1.5 RTL
================================================  =====================  =====================
``aging_off``                                     FAIL, 688 errors       pass
                                                  (arbiter)
``idcode``                                        FAIL, 7 errors (tap)   pass
``random +seed=7`` with release 1.4's bench       pass, 1,709 edges      pass, 1,910 edges
``aging`` with release 1.4's bench                pass                   FAIL, 410 errors
                                                                         (arbiter)
================================================  =====================  =====================

Two faulty copies of the patched RTL, scratch copies in ``build/``, ran
every run of the patched bench, with the results listed below.

=================================  =========================  ===================================
Faulty copy                        ``aging_off``              the eleven runs of release 1.4
=================================  =========================  ===================================
off test on the stored limit       FAIL, 6 errors (arbiter)   pass
reset aging limit 0                FAIL, 940 errors           ``aging`` FAIL, 388 errors
                                   (arbiter)                  (arbiter), the others pass
=================================  =========================  ===================================

The copy whose off test reads the stored limit passes every run of release
1.4, so only ``aging_off`` sees finding 19. The ``aging`` run of release
1.4's bench fails on the patched router because that bench reads a limit of
0 as 1 (finding 20).

4 Not run or open
=================

* Sign-off's coverage, mutant and gate-level checks were not run on the
  copy, nor synthesis, layout, equivalence or the netlist checks. The new
  RTL lines are therefore unmeasured for coverage and mutants.
* Sign-off's lock check passes on the committed files only. The patched RTL
  and bench differ from the locked copies, so the release needs the locked
  files renewed before they can replace the committed ones.
* The copy's ``designs/wb_slice.json`` is copied as committed, so a slice
  sign-off on the copy would still simulate release 1.4's top.
* Sign-off runs the two new runs as one entry (``+test=aging_off
  +then=idcode``). The simulator runs them alone too, but sign-off does not.
* Only seed 1 of the new runs was run through ``make``. Seeds 1 to 12 of
  ``aging_off`` and 2 to 5 of ``idcode`` were also run in the simulator on
  the final copy, and all passed.
