.. ---------------------------------------------------------------------------
.. 2026-12-20-top-correlation.rst    estimates against global routes, repair trials
.. ---------------------------------------------------------------------------

===========================================
Run 2026-12-20: top, timing correlation
===========================================

1 Result
========

The top's timing falls at two steps of the flow: from the placement's ideal
clocks to the propagated tree, and from the estimates behind the tree to
the first global route. The second gap was measured net by net, and the
repair that follows it was made to hold its work. The figures are listed
below, in func mode at SS, as the layout tool reads them; each column is a
whole run of the top from the floorplan (synthesis only where its inputs
changed), at eight pinned threads.

=================  ========  ========  ========  ========  ========  ========
Stage              Base      A         C         H         I         K
=================  ========  ========  ========  ========  ========  ========
Placement          -10.6     +113.1    +78.9     +85.5     +85.5     +108.0
Tree, before       -347.3    -252.6    -0.0      -224.6    -200.3    -5.5
repair
Global route,      -490.9    -455.1    -411.6    -454.3    -404.6    -366.1
first
Global route,      -104.4    -413.1    -372.4    -259.4    -286.0    -77.8
after repair
Detailed route     -0.0      -315.4    -221.1    -214.1    -99.1     -0.0
Final (ECOs)       -0.0      -108.9    -22.4     -46.3     -20.5     -0.0
Final hold         +0.6      +5.6      +0.5      +1.1      +0.6      +0.2
Top cells          72,852    70,958    88,364    86,466    88,794    87,974
SLVT share, top    27.1%     -         51.8%     52.4%     -         27.6%
=================  ========  ========  ========  ========  ========  ========

The runs are those of the commits below; each keeps the changes of the one
before it unless said otherwise.

- Base: commit ``790258e``, the first full pass.
- A (``1af5385``): the new power grid (*Run 2026-12-20: top, IR drop*),
  design repair that sees the MBIST enable's tree with a 10% margin on slew
  and capacitance, and threshold swaps that leave untimed cells alone.
- B: estimates 1.45 times the wire (section 3); stopped in placement.
- C (``2c004b1``): the repair on the global routes changes few cells at a
  time, each step timed; the slice's ``hold_alu`` held against data 25 ps
  ahead of the mean (section 6).
- D (``0c36e01``): scan inputs behind flops with 16 loads or more hang on
  buffers of their own. Its detailed route was stopped to free the machine.
- G (``13552ca``): scan inputs that repair buried in a functional buffer
  tree get a tap of their own, chain 135 runs through the TAP's segment
  first, the slice's ``hold_alu`` takes 25 ps of minimum delay outside, and
  the head's inputs keep 6 ps more hold. Its global-route stage stopped on
  a tap name that the tree stage had used.
- H (``4648277``): G with the taps' names mended, the repeated layout steps
  folded into ``flow/lib`` and the ECO's threshold recovery moved behind its
  repairs (where it swapped none back).
- I (``1e1789a``): taps taken from the first net from the root within 40 um
  of the flop; threshold recovery back ahead of the repairs, on the
  extracted wires.
- J (``6a1e0aa``): I's ECO with a whole setup repair behind the few-cell
  one; stopped for K.
- K (``242b9bf``): J with the slice's ``hold_alu`` constraint as it was
  (section 6). This is the layout that sign-off judges.

The runs of one set of files repeat exactly at eight threads, but small
changes upstream move the repair's outcome by tens of picoseconds: G, H and
I share their placement (+85.5 ps) and end between -46.3 and -20.5 ps;
K differs from I only by the slice's ``hold_alu`` constraint.

2 The first gap: ideal clocks
=============================

Placement times on ideal clocks, where a slice's timing view credits its
own insertion delay (its ``max_clock_tree_path`` is 161 to 170 ps at SS)
to every path into it, and the top's registers see none of their 400 to
450 ps. Behind the tree, the launch registers in the west head arrive
about 30 ps after the slices' registers, and the 5% derates act on the
branches that the two do not share. The worst path of the base run's tree
stage, ``u_router.launch_grant_q[3]`` to ``u_slice_3/in_data[503]``, read
-347.3 ps there and -10.6 ps in placement. This gap is repaired behind the
tree in every run and was not changed.

3 The second gap: wires on the global routes
============================================

On the base run's tree stage, all 24,932 signal nets whose pins lie in the
spine and span more than 20 um were measured twice: with the placement
estimate (signals on M2 to M5, the mean of their values) and after global
routing. Their wire capacitance grew from 207.5 pF to 313.8 pF; the median
net took 1.46 times the wire of its estimate. By span, the ratio is listed
below.

============  ======  ==========  ===========  ======
Span (um)     Nets    Estimate    Global route  Ratio
============  ======  ==========  ===========  ======
0 to 25       1,359   4.1 fF      7.3 fF        1.80
25 to 50      15,800  6.6 fF      10.5 fF       1.59
50 to 75      5,802   10.9 fF     15.7 fF       1.44
75 to 100     1,200   15.0 fF     20.8 fF       1.39
100 and more  768     20 to 28    26 to 38      1.34
============  ======  ==========  ===========  ======

Length explains part of it: for the first 3,000 of these nets, the global
routes took 1.29 times the nets' half-perimeter (the report counts one
gcell more a wire), where the estimate takes about one. The rest is
capacitance a micrometre, which the estimate takes as the mean of M2 to M5
(0.175 fF) without neighbours. The global router reported 8.0% of the die
above what detailed routing can fill, in the two drop-mux bands along the
spine's edges (tightest at 405.8, 69.5 um, 114%), and the placement
estimate reported places where every layer in one direction is closed
(EST-0332).

The repairs then buffer each segment for a wire that is a third shorter
than the route, with weak cells (INVx1 and INVx2 driving 10 to 20 fF); on
the worst base path, ``launch_fragment_q[123]`` to ``u_slice_7``, fourteen
such stages took 1,238 ps for about 500 um.

B took the estimate's resistance and capacitance 1.45 times higher. Design
repair at placement then found 35,139 slew violations and had put in
247,854 buffers when the run was stopped: the margin of 10% and the longer
wire together cut the length a net may run far below the repeater spacing.
The estimate was left as it was.

4 The repair on the global routes
=================================

The repair there was taken back whole (RSZ-9930, "timed in full, it ended
worse than it began") on A, at -455.1 ps with 66.6% more area. On A's tree
database, two other ways were tried before any run:

===========================================  =========  ==========  ======
Repair on the global routes                  Worst      Total       Cells
===========================================  =========  ==========  ======
As the flow (taken back)                     -455.1     -243,044    74,158
``-sequence size,buffer,vt_swap``            -455.1     -243,044    74,158
Few cells at a time, each step timed         -192.7     -1,590      87,799
===========================================  =========  ==========  ======

The flow now repairs that way there. On C the repair itself ended at
-64.1 ps, but 3,671 hold buffers behind it and the rerouting of the changed
nets took the stage to -372.4 ps. The worst paths then ran from the grant
registers to the next flop's scan input (``launch_grant_q[14]`` to
``launch_fragment_q[1528]/SI``, -372.4 ps): repair had buried the SI pin at
the far end of the grant's buffer tree across the spine, and the hold
cells that shift needs there broke setup in func. D hung the next SI on a
buffer of its own behind flops with 16 loads or more (31 of them), and G
gives every SI that repair buries in a functional tree a tap buffer from
a net of the same sense nearer the root, behind the tree and again on the
global routes. Taken from the net whose driver stood nearest the flop (H),
a tap could sit at the end of a tree that repair had led back to the flop;
from I on it is the first net from the root within 40 um. On K, 53 taps
went in behind the tree and 383 on the global routes, and the stage ended
at -77.8 ps (total -3,563 ps).

The tap step was tried on C's tree database before any run. Moving each
buried SI pin straight onto the root net of its tree took setup from
-0.0 to -549.0 ps: a chain hop from ``u_reset_sync`` to the east column
then loaded the reset tree's root with some 700 um of wire (126 fF). With a
buffer of its own at the chosen net's driver, and that net the one whose
driver stood nearest the flop, 37 pins moved and setup stayed at -0.0 ps
(hold +1.1 ps).

Some functional inputs sit behind the same trees: on H the router's
``idle_q`` took a grant through the spine tree and twelve buffers back
(-214.1 ps after routing). The taps were not carried over to functional
pins.

5 Cells
=======

The few-cell repair on the global routes adds buffers where the whole
repair had been taken back. K's routed top holds 87,974 cells, against
72,852 at the base; by kind and region they are listed below (names as the
flow gives them; the spine is the band between the slice rows, the strips
the port rows at the die's north and south edges).

========================  ======  ======  ======  =======  =====
Kind                      Cells   Head    Spine   Strips   East
========================  ======  ======  ======  =======  =====
Setup repair buffers      46,879  1,953   44,697  136      93
Port buffers              10,702  1,783   19      8,658    242
Hold buffers              8,376   8,047   1       0        328
Synthesized logic         7,975   2,601   4,564   0        810
Design repair buffers     7,635   784     6,811   9        31
Registers                 5,531   5,146   0       0        385
Scan cells (lockups,      600     459     129     0        12
taps, isolation)
Clock tree                276     211     49      0        16
========================  ======  ======  ======  =======  =====

With sign-off's power of each cell on K, the top's own cells drew 84.6 mW
(the slices 155.8 mW more): the setup repair buffers 55.1 mW (65%), the
design repair buffers 9.3 mW (11%), the registers 9.7 mW, the port buffers
5.4 mW and the hold buffers 1.2 mW (1.4%). On layout A the setup repair
buffers had drawn 35.3 mW of 67.6 mW. The hold buffers stand in the
head, on the inputs of the router's skid registers from ``ret_*`` and
``scan_in*``, whose hold counts from the mean clock arrival under 5%
derates on branches that the reference register and the skid registers do
not share. A clock structure that shares those branches, and a layer plan
for the spine that cuts the repeaters, were not attempted; the planned size
in the specification stands corrected to K's count.

The share of SLVT among the top's cells reached 51.8% on C and 52.4% on H,
whose ECO swapped none back: behind the repairs, on the global routes of
the changed nets, the first group already read worse. On H's routed
database with its own extraction the same recovery swapped 22,000 cells in
13 s and the worst slack moved from -46.3 to -46.0 ps. The recovery now
runs ahead of the ECO's repairs, on the extracted wires, keeps cells with
under 100 ps of slack, and holds the worst slack where it started when that
is below the margin. On K it took the top from 51.5% to 27.6%.

6 The slice's hold_alu constraint
=================================

Flat timing had missed setup by 16.5 ps on ``hold_alu[0]``, where the
slice pads its ``hold_alu`` output with a 42 ps hold buffer behind a
register that is clocked early for setup. C took the pin's minimum
delay outside to -25 ps, which asks for more hold, not less, so the buffer
stayed; G took it to +25 ps, the top's own path to its port. The slice's
whole sign-off run of G's slice then failed two checks:

- sdc: ``output_delay/func: hold_alu: [0.025, 0.88] ns against the mean
  clock arrival at SS (min at most 0, max at least 0.88)``, in four modes;
- electrical: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: hold_alu``, since the hold buffer had been the pin's only buffer.

K puts the constraint back, and the slice's layout is again the one of
commit ``f0e09d1``, byte for byte in its DEF. The flat-timing miss on
``hold_alu`` stands open (the sign-off record of the closed top gives its
figure on K).
