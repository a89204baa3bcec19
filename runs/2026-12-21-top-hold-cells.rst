.. ---------------------------------------------------------------------------
.. 2026-12-21-top-hold-cells.rst    where the top's hold cells come from, trials
.. ---------------------------------------------------------------------------

=============================================
Run 2026-12-21: top, hold cells and the tree
=============================================

1 Result
========

Of the 8,449 hold cells of the routed top, 7,565 go in behind the clock
tree, in func mode at SS and FF together. Two causes were measured on the
tree stage of commit ``e5e7943`` (whose flow builds the same layout as
``5d572fe``; final DEF identical): the return-stream inputs, whose 1,641
ports each feed two skid entries that miss hold by 30 to 50 ps at FF, and
some 3,000 scan hops between the skid entries that meet the 5 ps margin
narrowly and that hold repair pads by default.

The changes to the tree that its builder offers made the tree later and
the hold cells more. Padding each return-stream input once at its fork,
with hold repair padding only ends that miss, cut the hold cells behind
the tree from 7,565 to 5,833 (2,637 at the forks); carried through routing
and the ECO it gave a top of 85,742 cells (2,305 fewer) with 6,672 hold
cells, but the flow's own setup then ended at -0.6 ps, against -0.0 ps.
That change was not committed, so release 1.0 keeps the flow of
``e5e7943``; section 5 gives the patch and what it still needs.

2 Where the hold goes
=====================

On the tree stage, before any repair, at FF in func mode, the worst hold
path from a return-stream input reads as follows (the flow's timer, times
in ps).

======================================================  ========
Item                                                    ps
======================================================  ========
Reference pin (``u_router.launch_fragment_q[100]``),    231.4
early, from the port budget's ``-reference_pin``
Input delay (-min 0 less the flat-timing margin of 6)   -6.0
Port and port buffer to ``u_skid_fill.entry_0[358]/D``  +13.4
Data arrival                                            238.8
Capture clock, late, through the skid's clock gate      269.4
Uncertainty and library hold                            +14.9
Clock reconvergence pessimism removed                   0.0
Slack                                                   -45.5
======================================================  ========

Taken back to nominal, the reference pin arrives at 243.6 ps and the skid
entry at 256.6 ps: 25.0 ps of the miss are the 5% derates on two whole
clock paths that share their first six buffers, with no credit for them
against a reference pin, 13.0 ps are the skid entries' later arrival
behind their clock gates, and 14.9 ps uncertainty and hold time.

Every one of the 1,641 return-stream inputs feeds two D pins (1,638 ports;
three feed four). At the tree stage their worst pins read:

==============  =====
Worst hold, ps  Ports
==============  =====
-50 to -40      896
-40 to -30      736
-30 to -20      8
-20 to -10      1
==============  =====

With one path per end and slack under 0, 3,622 ends miss before the
repair: 3,282 return-stream D pins, 135 ``scan_in`` ports into the head's
first scan cells, 197 scan hops inside the router and 8 TAP inputs. Hold
repair reports 6,274 ends because it works to the 5 ps margin: with the
forks padded (section 3), 4,966 ends stood under 12 ps, 3,580 of them scan
hops ``u_router`` to ``u_router/SI`` at 0 to 12 ps.

3 Trials at the tree stage
==========================

Each trial reran the tree stage (``cts.tcl``) on the placement of
``e5e7943`` at eight threads. Hold cells count every ``hold*`` cell of
the stage (98 of them come from the setup repair's own hold step); setup
buffers are the setup repair's ``rebuffer*`` cells. Rows without
"missed only" keep hold repair's default, which also pads ends that meet
the margin narrowly.

=============================================  ==============  ==========  ==========  ===========
Trial                                          Latency at SS   Hold cells  Fork cells  Setup
                                               (estimate)                              buffers
=============================================  ==============  ==========  ==========  ===========
Base (the flow of ``e5e7943``)                 244.3 - 419.4   7,565       -           26,669
3,293 input registers built 35 ps early        271.5 - 450.2   9,375       -           38,717
(tree builder's ``-latency_as_skew``)
Tree of BUFx12f, BUFx16f and BUFx24,           249.1 - 432.6   8,613       -           27,080
root BUFx24
The same, 80 um between tree cells             265.8 - 445.5   7,924       -           26,138
Hold repair pads only ends that miss           244.3 - 419.4   6,724       -           26,669
Forks, HB3, best load to 0 ps                  244.3 - 419.4   4,518       3,038       26,669
Forks, HB4, best load to 0 ps                  244.3 - 419.4   4,732       2,196       26,669
Forks, HB3, worst load to 5 ps, missed only    244.3 - 419.4   3,243       3,233       26,669
Forks, HB4, worst load to 5 ps, missed only    244.3 - 419.4   3,294       2,637       26,669
=============================================  ==============  ==========  ==========  ===========

- Early input registers: the skid entries and the head's first scan cells
  are 3,293 of the top's 5,662 registers, so the mean arrival that the port
  budgets count from moved with them; the builder made the rest of the
  tree later instead (latency up by 31 ps), and setup behind the tree took
  12,000 more buffers.
- Larger tree cells and a longer spacing did not shorten the tree. Its
  latency is set by the farthest slice's clock pin, which the builder
  reaches 165 to 170 ps ahead of the top's registers to balance the
  slice's own insertion delay, and the top's registers wait for the
  slices' registers. A shorter tree needs a faster way to the east slices,
  not other cells on the same route.
- Forks: a delay cell behind the port's buffer serves both skid entries.
  Padding only to the less needy entry left the other to hold repair, so
  the forks saved little until they covered the needier one; the scan hops
  then remained, padded by default beyond what they miss.

4 The fork trial through routing
================================

The last row of section 3, with hold repair behind the tree and in the
shift and capture sessions padding only ends that miss, ran through
routing, the ECO and the GDS in a separate working copy.

============================  ==============  ==============
Stage (flow's timing, ps)     Base            Fork trial
============================  ==============  ==============
Tree, hold cells              7,565           3,294 + 2,637
Shift, hold cells             506             196
Capture, hold cells           386             312
Global route, first setup     -366.1          -406.9
Global route, after repair    -77.8           -174.9
Detailed route, setup         -0.0            -67.9
Final setup                   -0.0            -0.6
Final hold                    +3.0            +2.9
Hold cells, final             8,449           4,035 + 2,637
Setup repair buffers, final   46,879          45,984
Design repair buffers, final  7,635           8,149
Top cells, final              88,047          85,742
============================  ==============  ==============

The slice's layout was unchanged (same final DEF). The repairs on the
global routes and in the ECO closed less of the larger first gap; that
gap, not the hold cells, decides the last picosecond (*Run 2026-12-20:
top, timing correlation*).

5 Not landed, and the next step
===============================

The patch adds ``pad_port_forks`` to the top's ``load.tcl`` (all input
ports matching ``ret_*``: the net behind the port's buffer is timed at
both corners, and while its worst load is under the hold margin one
HB4xp67 more drives all loads; every fork is timed before any cell goes
in, since timing one after each insertion took over half an hour), calls
it in ``cts.tcl`` ahead of hold repair, and has hold repair behind the
tree pad only ends that miss. To land it, the flow must end at 0 ps of
setup again and the whole sign-off must pass on its layout; the tree's
span to the east slices remains the larger cause.
