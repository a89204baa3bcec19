.. ---------------------------------------------------------------------------
.. 2026-12-21-release-1.0.rst    make signoff from a clean clone, release 1.0
.. ---------------------------------------------------------------------------

=================================================
Run 2026-12-21: release 1.0, whole sign-off
=================================================

1 Result
========

``make signoff`` ran once from a clean clone of commit ``e5e7943``, with
an empty build folder, from 02:27 to 04:06 UTC (1 h 39 min), with sign-off
1.6d. It rebuilt both levels from synthesis to GDS, ran the sign-off
command on the slice and then on the top, and then every check of the
project's own, and ended with ``signoff: every step passed``.

=========================  ==================================================
Step                       Printed result
=========================  ==================================================
Sign-off, ``wb_slice``     SIGNOFF PASS wb_slice: 29 passed; not applicable:
                           frozen, antenna, rebuilt, levels, faults
Sign-off, ``nemunas_wb``   SIGNOFF PARTIAL nemunas_wb (not signed off): 25
                           passed; open: ir; not applicable: frozen,
                           antenna, rebuilt, faults; not run: clocks, sdc,
                           constrained, exceptions
``make ir-top``            VDD 10.70 mV, 1.53%; VSS 11.70 mV, 1.67% (limit
                           1.8%): pass
``make scan-slice``        SCAN PASS: 16 chains (258 to 259)
``make scan-top``          SCAN PASS: 136 chains (283 to 291, within 1.4%)
``make scan-faults``       swapped, open and shortened chains planted in the
                           slice and the top: each found as planted
``make mbist-slice``       MBIST PASS: 10 runs, planted faults caught in 9
                           of 9 macros
``make mbist-top``         MBIST PASS: 14 runs, planted faults caught in 8
                           of 72 macros (one in each slice)
``make vt-slice``,         VT PASS: slice 0.2% SLVT, the top's own cells
``make vt-top``            27.6%, whole die 11.2% (220,439 cells)
``make reset-x``           RESET_X PASS: 93 outputs known
``make flat-top``          passes in all five modes: setup -0.0 ps at SS,
                           hold +3.0 ps at FF (+11.4 ps at SS)
``make check-slice``,      check_floorplan: PASS, 0 faults; every top
``make check-top``         floorplan check PASS
``make clocks-top``        clocks: PASS in all 15 mode and corner sessions;
                           clock-pin slew 58.9 ps at TT (at most 60), port
                           registers within 8.9 ps of the mean at SS
=========================  ==================================================

The final DEFs of both levels are byte for byte those of the working
build of the same commit (top ``17d8182a``, slice ``f58e35cb``, the first
16 hex digits of their SHA-256), and the top's is the one of commit
``5d572fe``, whose ECO repaired the slew of the held trees.

2 Figures against the README
============================

Every figure that the run printed and that the README's table gives was
compared; they agree. The ones that changed since the previous record
(*Run 2026-12-20: top, sign-off of the final tree*) are:

====================================  ====================  ====================
Figure                                Layout of 759c96b     Release, e5e7943
====================================  ====================  ====================
Top, sign-off verdict                 PARTIAL, 23 passed    PARTIAL, 25 passed
Top, electrical                       slew 0.363 ns open    31 of 31, worst slew
                                                            0.2078 ns at SS
Top, routing and levels               not run               pass
Top, power                            240.4 mW              240.39 mW
Slice, sign-off verdict               PASS, 28 checks       PASS, 29 checks
====================================  ====================  ====================

The slice and the top hold their earlier figures: the slice's setup
+42.6 ps and hold +3.7 ps, power 19.48 mW and drop 0.41%; the top's setup
0 ps (``u_router.u_skid_sp.entry_1[414]`` to ``scan_lockup_111/D``), output
setup +56.8 ps, hold +2.9 ps at FF, 88,047 placed cells, wire
1,855,370 um, power 240.39 mW (155.80 mW of it the slices').

3 The drop, tried again
=======================

The top's ``ir`` check, run again with sign-off 1.6d, read 2.4906% on VDD
at ``u_slice_4`` (89.991, 32.44) and 2.4274% on VSS at ``u_slice_5``
(214.407, 35.14), the same as on the layout of ``759c96b``. Read from its
own voltage files, the worst pins of the top's own cells were 1.51%
(``FILLER_377_28``) and 1.48% (``rebuffer230641``). The solver still takes
each slice's current at the slice's centre line (*Run 2026-12-21: top, IR
drop at the slices*); the two rows stay in ``signoff/pending`` as the
sign-off command's own limit, and ``make ir-top`` stands in.

4 The timing audits, tried again
================================

The four checks that ``make signoff`` leaves out (clocks, sdc, constrained
and exceptions) were run again with the whole configuration, as the
command runs them, on the working build's layout of the same commit
(``signoff run signoff/nemunas_wb.toml --only
clocks,sdc,constrained,exceptions``, started 02:38:54). Its 15 timing runs
took until 03:21, beside the release run; it then audited two modes at a
time, func and mbist first. Each audit wrote 44,253 lines in its first
five minutes and then some 600 a minute, of about 119,000 for a mode, so
the five modes would have taken some six more hours. It was stopped at
03:30, and ``make -j5 audit-top`` ran the same four checks with each mode
alone, side by side, on the same layout (section 5).

5 make audit-top
================

``make -j5 audit-top`` started at 03:30 on the working build of the same
commit (the same final DEF), each mode alone with one core. At this
record's commit it was still auditing; its verdicts are added here when it
ends.
