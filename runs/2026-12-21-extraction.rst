.. ---------------------------------------------------------------------------
.. 2026-12-21-extraction.rst    where the flow's extraction parts from sign-off's
.. ---------------------------------------------------------------------------

=====================================================================
Run 2026-12-21: extraction of the routed top against sign-off's
=====================================================================

1 The miss
==========

``make handoff-check`` failed at SS on the layout of commit ``0ed9008``
(final DEF ``14530abccba8b164``): the timing model put ``scan_out[84]``
+29.2 ps (setup) and +28.6 ps (hold) from the other ports' estimate of
the reference register, and ``scan_out[79]`` +28.6 and +27.0 ps, against
the check's tolerance of 26.7 ps. Both signs say that the model's clock-
to-output on those two ports is some 29 ps later than sign-off's. A model
written from sign-off's own SS extraction passed.

Everything below was read on a fresh build of that layout (the same DEF
and the same slice DEF ``f58e35cb23b71272``), with sign-off 1.6d's
``--only slack`` run giving its extraction (``parasitics/SS.spef``).

2 The two extractions
=====================

- The flow's: the ECO stage's ``extract_parasitics`` with the kit's
  rules file (``rcx_patterns.rules``), run by the layout tool's own
  extraction engine; written as ``6_final.spef``.
- Sign-off's: the open extractor on its own database of the routed DEF,
  with the same rules file, one process corner, and the kit's per-cut
  via resistances set on the cut layers (V1 to V3 17.2 ohm, V4 and V5
  11.8, V6 and V7 8.2, V8 and V9 6.3).

Both SPEF files hold the same 80,906 nets. Net by net, with a script
that sums each D_NET's total capacitance and resistors:

- resistance agrees: the flow's over sign-off's, median 0.988;
- capacitance does not: median 1.094, from 0.74 to 2.93.

The nets that run at least 20 um, 70% or more of it on one layer, split
by that layer (the flow's capacitance over sign-off's):

=====  =====  ======  =====  =====
Layer  Nets   Median  10%    90%
=====  =====  ======  =====  =====
M2     2,720  1.142   1.106  1.202
M3     4,260  1.060   1.036  1.101
M4     3,780  1.069   1.037  1.126
M5     3,545  1.063   1.039  1.088
M6     1,637  1.030   0.972  1.075
M7     773    0.978   0.905  1.027
=====  =====  ======  =====  =====

The two extractions part on the capacitance of the lower metal, M2 most.
The rules file, the corner (the rules hold one) and the via resistances
are the same; the extraction engines are not.

3 The two ports
===============

The func-mode path to ``scan_out[84]`` starts at ``u_slice_5/scan_out[4]``
and crosses the die's east half through a slew buffer, seven repair
buffers and inverters and the output buffer: nine nets of 8 to 14 fF,
most of them long M2 runs. Timed at SS in the layout tool on the same
database and constraints, once with each SPEF:

=================  ========  ========  =====  ====================  =======
Net                Flow fF   S/O fF    Ratio  Main layers (um)      Patches
=================  ========  ========  =====  ====================  =======
net197641          4.68      4.13      1.13   M2 11.9, M3 9.9       3
net206040          13.06     11.84     1.10   M2 34.6, M3 26.1      0
net285751          14.08     11.77     1.20   M2 45.6, M4 9.0       5
net353810          13.73     12.98     1.06   M4 54.1               1
net353811          11.20     8.86      1.26   M2 46.5               3
net285748          8.93      7.55      1.18   M2 23.5, M4 11.4      0
net285753          7.92      6.16      1.29   M2 34.9               1
net285749          9.64      8.21      1.17   M2 34.7, M4 11.8      0
``scan_out[84]``   4.70      3.96      1.19   M3 29.0, M4 11.3      2
=================  ========  ========  =====  ====================  =======

(S/O: sign-off's SPEF. Main layers: the routed length on the layers that
carry most of the net, from the DEF. Patches: the router's patch shapes
on the net.)

The arrival at the port is 890.18 ps on the flow's SPEF and 859.92 ps on
sign-off's, 30.3 ps apart, gathered over the nine stages (3 to 9 ps each);
the port's own net, whose pin sits on the east edge, gives 0.7 fF of it.
``scan_out[79]`` is alike (nine nets, 171.8 against 160.2 fF). A port of
the median, ``scan_out[80]``, runs its nets on M4 to M6 (180.0 against
175.8 fF) and moves by +10.0 ps in setup and -9.6 ps in hold, about the
shift of the reference register that the helper picks in the two
sessions. Setup slack in func at SS:

================  ==========  ============  ==========
Port              Flow SPEF   Sign-off's    Difference
================  ==========  ============  ==========
``scan_out[84]``  127.24 ps   162.11 ps     34.9 ps
``scan_out[79]``  73.40 ps    107.90 ps     34.5 ps
``scan_out[80]``  71.74 ps    81.70 ps      10.0 ps
================  ==========  ============  ==========

So the two ports are the longest chains of M2 wire among the ports, where
the flow's extraction adds 14% a net; the model passed it on, and the
check, which compares each port with the others, saw 25 ps more than on
the ports of the median.

4 The fix
=========

Every file that is handed off or judged against sign-off now takes a
second extraction of each routed level, ``6_final.rcx.spef``, written by
the open extractor from the routed DEF with the kit's rules file and the
kit's own via resistances (its wire-value file, which the flow already
reads), in ``flow/timing/extract.tcl``. On the top's DEF its SPEF equals
sign-off's ``parasitics/SS.spef`` byte for byte but for the ``*DATE``
line (under a minute). The top's timing models, both levels' hand-off
SPEF, the hand-off SDCs' sessions and ``make flat-top`` read it. The
layout stages keep the router's extraction, so the layout and its sign-off
figures do not move: the top's final DEF stays ``14530abccba8b164``.

The slice's timing views are an input of the top's layout and of the
top's sign-off. Written from the slice's kit-rule extraction they move
some arcs at SS: median under 1 ps, but ``bank_data`` clock-to-output up
to +21.7 ps, one fall arc -25.1 ps and the minimum period -14.5 ps. A top
laid out against those views (68,291 cells, the flow's own timing -0.0
and +3.1 ps) missed flat timing on the kit-rule extraction of both
levels: setup -0.4 ps at SS in func, mbist and tap, hold -0.6 ps at FF.
It would also move the figures that sign-off's record check compares. So
the slice's views stay on the router's extraction in this release, and
the top's layout is unchanged; the move waits for a release that lays the
top out again. On the unchanged layout, flat timing with the kit-rule
extraction of both levels (``make flat-top``) passes in every mode:
setup -0.0 ps at SS, hold +1.7 ps at FF, as with the router's.

5 Results
=========

On the layout of ``0ed9008`` rebuilt at commit ``e18e91d`` (the same final
DEF), with the top's timing models written from ``6_final.rcx.spef`` and
sign-off's port slacks from its ``--only slack`` run on that layout
(``signoff run signoff/nemunas_wb.toml --only slack --out
build/signoff/handoff_slack``: slack 99 of 99 items, setup 0 ps, hold
+1.6 ps)::

    make handoff-check HANDOFF_SIGNOFF=build/signoff/handoff_slack

passes at SS, TT and FF (0 faults each; the abstract: 10,711 pins, 13,077
shapes, 0 faults). The two ports that failed are now inside the others'
spread; the widest ports left are ``scan_out[42]`` and ``scan_out[43]``:

======  ==============================  ===================================
Corner  Tolerance (registers' spread)   clk outputs, setup; hold
======  ==============================  ===================================
SS      26.7 ps                         -22.1 to -1.2 ps; -14.6 to +1.3 ps
TT      28.6 ps                         -12.8 to -0.8 ps; -11.4 to +0.7 ps
FF      29.2 ps                         -10.6 to -0.4 ps; -9.4 to +0.6 ps
======  ==============================  ===================================

The clk inputs now agree within 1.0 ps of their median at every corner.
The mean reference arrival that the ports give is within 0.7 ps of
sign-off's at every corner (SS 364.6 against 363.9 ps). ``make
handoff-check-planted`` still finds both planted faults (the pin moved by
one M3 track; ``hold_alu[0]`` +94.0 ps from the others at SS).

6 The hand-off SDCs
===================

``make handoff`` now writes one plain SDC a mode and corner for each level
(``sdc/MODE_CORNER.sdc``), with the reference pins that sign-off's helper
picks; they name no file. Resolved in the layout tool's timer, the helper
picked other registers than sign-off's own run in all eight of the top's
mode and corner sessions compared; in the open timer, which sign-off times
with, it picked the same in all fifteen once the kit's clock gates pass the
clock with the scan enable held at 1 (in shift, the kit's gate models
stopped it in the open timer at 3,276 of 5,653 registers, and the register
that sign-off picks at SS stood 6.5 ps from the mean of the rest).
``make handoff-sdc-check`` times both levels under the project's and the
written SDCs at every mode and corner: 27 of 27 comparisons, 3,404 port
slacks (slice) and 21,410 (top) in each, the largest difference 0.00 ps.
Its planted fault (the return inputs' budget 450 raised to 460 ps in the
top's func SDC at SS) is found on 1,644 port slacks. The writer itself was
seen to refuse an SDC that still named a file (``ports.sdc`` in a comment).
