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

The solver takes each supply pin shape's current at the shape's centre. To
see that, the same check ran on the same layout with a copy of the slice's
abstract in which each of its 22 M6 supply shapes was written as 12
abutting rectangles of 9.85 um, the same metal
(``signoff run signoff/nemunas_wb.toml -D slice_views=FOLDER --only ir``,
1,548 s). It read 1.4096% on VDD and 1.3839% on VSS, at the top's own
cells; but that run took each slice's power as 0 W, since the working
build it ran in held no run of the slice's own sign-off, so it shows the
top's own drop and does not test the pieces. The test is release 1.1's
run, with the slices' 19.48 mW each (*Run 2026-12-21: release 1.1, whole
sign-off*).

4 The timing audits, tried again
================================

The four checks that ``make signoff`` leaves out (clocks, sdc, constrained
and exceptions) were run again with the whole configuration, as the
command runs them, on the working build's layout of the same commit
(``signoff run signoff/nemunas_wb.toml --only
clocks,sdc,constrained,exceptions``, started 02:38:54). Its 15 timing runs
took until 03:21, beside the release run; it then audited two modes at a
time, func and mbist first. Each audit wrote 44,253 lines in its first
five minutes and then some 600 a minute, of 119,087 for a mode, so the
five modes would have taken some six more hours. It was stopped at 03:30.
Started again at 04:47 with ``-j 8``, it still ran two timing sessions at
a time, and was stopped at 05:02.

5 make audit-top
================

``make -j5 audit-top`` ran from 03:30 to 04:47 on the working build of the
same commit (the same final DEF): each mode alone in a copy of the top's
configuration, one core each, side by side. Each audit took 70 to 74
minutes (4,203 to 4,410 s). Each run ended SIGNOFF FAIL, and the make
target failed:

=========  ========  ===========  ===========  ===========
Mode       clocks    sdc          constrained  exceptions
=========  ========  ===========  ===========  ===========
func       8 of 8    11 of 12     11 of 12     3 of 3
mbist      8 of 8    11 of 12     11 of 12     3 of 3
shift      5 of 5    10 of 12     11 of 12     2 of 3
capture    5 of 5    11 of 12     11 of 12     3 of 3
tap        8 of 8    11 of 12     11 of 12     3 of 3
=========  ========  ===========  ===========  ===========

Every item that failed judges across modes, which a copy with one mode
fails by construction:

- sdc, ``unmatched`` (every mode): the locked limits' entries for the other
  modes match no mode of the copy (``[[timing.clock]] func matches no
  mode`` and so on).
- sdc, ``target/clk`` (shift): "10 ns (at most 1), the shortest period of
  any mode", where the copy's only mode is the 100 MHz shift.
- constrained, ``held`` (every mode): ``scan_en`` keeps one value "in every
  mode (free them, or add the other [[mode]])"; across the five modes it
  is 1 in shift and 0 in the others.
- exceptions, ``paths`` (shift): "1 of 7 exceptions match no path in any
  mode: set_max_delay at constraints/nemunas_wb/crossings.sdc:34", the TAP
  inputs' bound, which matches paths in the modes where ``tck`` clocks the
  TAP.

So the split shows every item of the four checks that one mode decides
passing in every mode, clocks whole; the items that need all modes at once
are judged only by a run of the whole configuration, which takes longer
than a session, and by the early run below, which reads all modes at once
with ideal clocks.

6 The early run on the release layout
=====================================

``signoff run signoff/nemunas_wb.toml --early build/nemunas_wb/6_final.def``
(now ``make early-final-top``) ran on the working build's final DEF of the
same commit from 04:47 to 05:10, with all five modes and three corners in
one configuration, ideal clocks and no parasitics:

=============  ===============  ======
Check          Items passed     Time
=============  ===============  ======
lock           2 of 2           0 s
placement      2 of 2 (taps)    134 s
exceptions     3 of 3           1331 s
constrained    40 of 40         1339 s
sdc            48 of 48         1380 s
=============  ===============  ======

It ended SIGNOFF PARTIAL, 5 passed, with 123,140 timed endpoints, 22
exceptions covering 1,603 endpoints and 11 bounded delays. Its audits ran
four and five at a time and took about six minutes each.

Taken together, the early run judges every item of sdc, constrained and
exceptions with all modes at once on the final netlist, and ``make
audit-top`` judges each mode's items with the propagated tree and the
extracted wires, clocks whole. What neither judges is an item that needs
all modes at once and the propagated tree together; only a run of the
whole configuration does that, and it does not end within a session.
