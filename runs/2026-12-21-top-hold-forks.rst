.. ---------------------------------------------------------------------------
.. 2026-12-21-top-hold-forks.rst    hold at the input forks, sizing-only repair
.. ---------------------------------------------------------------------------

==========================================================================
Run 2026-12-21: top, hold delay at the input forks, repair on the routes
==========================================================================

1 Result
========

The top's flow now pads each return-stream input once at its fork, has
hold repair behind the tree pad only the ends that miss, and has the setup
repair on the global routes size cells without adding or removing buffers.
The routed top holds 70,113 cells against 73,882: 5,154 hold cells
(2,381 of them at the forks) against 8,710, and 36,182 setup repair
buffers against 36,284. The stage on the global routes ends at -22.9 ps
(total -44.0 ps) against -40.6 ps (total -375.1 ps), and the flow's own
final timing meets setup (-0.0 ps) and hold (+1.8 ps against +0.8 ps).

The forks had been tried twice before and left out, since the top then
ended larger: 76,617 cells on the flow of ``b30a118``
(*Run 2026-12-21: top, setup repair for the routed wires, late taps*,
section 5). This run found why: the extra setup buffers did not come from
the forks but from the repair on the global routes, which takes a
buffering step or not depending on small changes upstream (section 3).
With that repair sizing only, the forks keep what they save.

Every run below is of the top alone at eight pinned threads, from the
placement of commit ``f6ab12e`` (whose layout is release 1.2's, final
DEF SHA-256 prefix ``6467cdf1ede1111d``), in separate working copies with
the slice of that commit (same final DEF). Slack is the flow's own at SS
in func mode, as each stage's report gives it; cells are counted by name
in each stage's DEF, as ``make vt-top`` counts the top (slices, taps'
fillers and decaps aside).

2 Trials
========

Changes: *T*, hold repair behind the tree (and its first round in the
shift and capture sessions) pads only ends that miss its 5 ps margin;
*S*, the setup repair on the global routes sizes cells only
(``-skip_buffering -skip_buffer_removal`` beside its few-cell steps);
*F*, each return-stream input's fork is padded with HB4xp67 delay cells
while its worst load misses the 5 ps margin at FF, before hold repair;
*N*, the first of the two setup repairs on the global routes is left out,
so that the taps come first.

==============  ==========  ===========  ===========  =========  ========  ========  ======
Run             Hold cells  First        Global       Detailed   Final     Hold      Top
                behind the  global       route after  route,     setup,    cells,    cells
                tree        route        repair       setup      hold      setup
                                         (total)                           buffers
==============  ==========  ===========  ===========  =========  ========  ========  ======
Base            7,926       -167.1       -40.6        -0.0       -0.0,     8,710     73,882
(``f6ab12e``)               (-37,677.5)  (-375.1)                +0.8      36,284
T               6,599       -193.5       -71.9        -0.0       -0.0,     7,134     79,475
                            (-10,241.0)  (-2,437.8)              -0.0      43,847
T, N            6,599       -193.5       -213.1       -87.8      -0.0,     7,187     79,705
                            (-10,241.0)  (-1,499.0)              +0.5      44,148
S               7,926       -167.1       -13.8        -0.0       -0.0,     8,709     73,863
                            (-37,677.5)  (-39.2)                 +0.2      36,288
T, S            6,599       -193.5       -37.8        -0.0       -0.0,     7,186     72,547
                            (-10,241.0)  (-384.9)                +0.4      36,658
T, S, F         2,381 +     -163.2       -22.9        -0.0       -0.0,     2,381 +   70,113
(the flow)      2,171       (-4,933.0)   (-44.0)                 +1.8      2,773
                                                                           36,182
==============  ==========  ===========  ===========  =========  ========  ========  ======

The final DEF of the last row has the SHA-256 prefix ``14530abccba8b164``;
the flow at commit ``0ed9008`` rebuilt it, byte for byte, in a clean
working copy.

3 What the repair on the global routes did
==========================================

The repair's table (rows: c changes a few cells, b buffers, x taken back)
shows the difference.

- Base: the first repair took buffering steps (8,505 and then 12,087
  buffers in), reached -82.3 ps, and was taken back whole (RSZ-9930, "it
  cost hold slack"). After the scan and late taps the second repair took
  only few-cell steps: 473 cells sized up, -201.2 to -26.0 ps, no buffer
  added.
- T: the same first repair was kept this time: 1,758 buffers out, 8,796
  in. The stage ended at -71.9 ps, and the ECOs bought the rest back with
  setup buffers (43,847 in the end).
- T, N: with the taps first, the one repair took the buffering step
  (1,791 out, 8,968 in) to -14.7 ps on its estimate; once the changed
  nets were routed again the stage read -213.1 ps.

The buffering step rebuilds whole repeater chains of the spine on a
database whose other nets are routed, and the new nets are priced by the
estimate until they are routed again; whether it is kept or taken back
turns on hold slack elsewhere. The sizing steps keep every route. With
*S* the stage ended at -13.8 ps on the base, and the forks no longer
moved the outcome.

4 The forks
===========

``pad_port_forks`` (the top's ``load.tcl``) times the net behind each
``ret_*`` port's buffer at both corners, and while its worst load is under
the margin adds one delay cell driving all loads; all forks are timed
before any cell goes in. In the flow it put 2,381 cells on the forks of
the 1,641 inputs, and hold repair behind the tree then added 2,171 cells
for what single loads still missed, against 7,926 without forks. Setup on
these paths is met at every later stage (the flow's final report: -0.0 ps
worst, 0.0 ps total, all ends).

5 Checks on the routed layout
=============================

In a clean working copy of commit ``0ed9008`` (the layout above), at
15:00 to 15:30:

============================  ==============================  ==============================
Check                         Release 1.2's layout            This layout
                              (``f6ab12e``)                   (``0ed9008``)
============================  ==============================  ==============================
``make flat-top``             passes every mode; setup -0.0   passes every mode; setup -0.0
                              (SS), hold +1.9 (FF)            (SS), hold +1.6 (FF)
``make clocks-top``           passes, 15 sessions             passes, 15 sessions; clock-pin
                                                              slew at TT 45.8 ps
``make scan-top``,            pass; planted faults found      pass; planted faults found
``scan-faults``
``make mbist-top``            passes, 72 macros               passes, 72 macros
``make reset-x``              93 outputs known                93 outputs known
``make vt-top``               top 26.8% SLVT, die 9.7%,       top 27.8% SLVT, die 9.8%,
                              206,274 cells                   202,505 cells
``make check-top``            passes                          passes
``make handoff-check``        passes (release 1.2's run)      fails at SS: two scan outputs,
                                                              see below
============================  ==============================  ==============================

The hand-off check compares each corner's timing model of the top with
sign-off's port slacks (in func mode, here those of run B of *Run
2026-12-21: top, the whole sign-off configuration tried again*). At SS two
ports differ from the others by more than the registers' spread of
26.7 ps: ``scan_out[84]`` by +29.2 ps (setup) and +28.6 ps (hold), and
``scan_out[79]`` by +28.6 ps and +27.0 ps; sign-off gives them 140.6 to
446.4 ps of slack. TT and FF pass (worst +20.8 ps against 28.6 ps, and
+16.0 ps against 29.2 ps). The long ``scan_out`` nets to the east edge
already differed most on release 1.2's layout (+21.8 ps at SS). A probe
wrote the SS model again from sign-off's own SS extraction of run B
(``make HANDOFF_VIEWS=build/probe_views
FLOW_SPEF=build/signoff/nemunas_wb/parasitics/SS.spef
build/probe_views/nemunas_wb_ss.lib``) and ran the same comparison on it:
it passed, inputs within -0.2 to +0.1 ps of one another and outputs
within -22.1 to -1.2 ps. The miss is the flow's extraction of those nets
against sign-off's, not the layout. The hand-off views are still written
from the flow's extraction, the check stays as it is, and the miss is
listed in the README.

6 Sign-off
==========

The slice's sign-off in the same working copy: SIGNOFF PASS, 29 checks.
The top's whole configuration ran there with ``--record`` (run B of the
record named above); see that record for its verdict.
