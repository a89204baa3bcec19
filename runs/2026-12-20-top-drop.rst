.. ---------------------------------------------------------------------------
.. 2026-12-20-top-drop.rst    the top's static drop, split and mended
.. ---------------------------------------------------------------------------

==============================
Run 2026-12-20: top, IR drop
==============================

1 Result
========

The top's power grid was rebuilt from the regions of its floorplan, and
sign-off's ``ir`` check now passes on both rails. The figures are listed
below. Before is the layout of commit ``5a8688d`` with the first grid;
after is layout A (commit ``1af5385``, ``build/signoff/a_ir``), the first
routed top with the new grid, whose timing still missed (section 5).

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
VDD drop, sign-off         3.50%                 1.28% (8.93 mV)
VSS drop, sign-off         4.01%                 1.25% (8.78 mV)
Worst place                spine's south edge    west head, clock
                           (114.9, 65.07)        buffers (7.4, 87.2)
Top's own power            77.5 mW               67.6 mW
Feed points a rail         66                    132
=========================  ====================  ====================

The figures rest on the macro power estimate and are estimates. On layout
A the slices drew no power in the top's analysis; on the final layout they
do (section 6).

2 Where the drop was
====================

An own analysis of the ``5a8688d`` layout solved the grid again with the
power of each cell from sign-off's run (77.5 mW) and the same feed points,
once as drawn (3.65% VDD, 4.06% VSS against sign-off's 3.50% and 4.01%)
and then with the layers above a level taken as ideal conductors. The
split at the worst VDD point is listed below.

===================================  ========
Layers that carried the drop         VDD drop
===================================  ========
All, as drawn                        25.5 mV
M6 down to the rails (M7 up ideal)   18.7 mV
M5 down to the rails (M6 up ideal)   17.4 mV
M4 down to the rails (M5 up ideal)   3.0 mV
===================================  ========

So 6.8 mV lay between the feed points and M6, 1.3 mV on M6, about 15 mV on
the M5 straps and under 3 mV in the vias and rails. The band's rows lay
11 um from the nearest VDD strap on M6, and the M5 straps carried the
current of the drop-mux bands that far.

The current density came from each cell's power at its place. The drop-mux
bands, about 10 um along each spine edge, drew 44.5 mW at 5.4 to
8.5 uA/um2; the spine between them 10.1 mW at 0.2 to 0.9 uA/um2; the west
head 17.8 mW at 4.3 to 6.6 uA/um2 between y = 20 and 180 um. Repair buffers
drew 55.8 mW of the top's 77.5 mW, 53.3 mW of it in the spine.

3 The grid
==========

The derivation stands in the specification, section 10. The largest drop
on an M5 strap between two M6 straps of its net, s apart, is
J p5 r5 s^2 / 8, with p5 = 5.4 um and r5 = 3.86 ohm/um: 8.9 mV at s = 20 um
in the bands, 0.35 mV at s = 4 um. The grid now takes, by query from the
floorplan's regions:

- M6 straps of alternate nets every 2 um across each drop band, counted from
  the spine strap inside it (seven straps more over the two bands);
- M6 pairs every 10 um over the rows outside the spine, which only the head,
  the channels and the east column take;
- twice the M5 straps over the west head;
- M8 every 6.25 um and M9 every 25/3 um a net, both at their widest (2 um),
  so that each bump's 16 um pad covers two M9 straps of its net, which
  sign-off feeds at three points each.

The grid was tried on the ``5a8688d`` placement before any layout run, by
splicing each new grid into that DEF and solving it again. The trials are
listed below (own analysis, which read 0.15% above sign-off there).

==========================================  ========  ========
Grid                                        VDD       VSS
==========================================  ========  ========
First grid                                  3.65%     4.06%
Band straps every 2.5 um, head M5 doubled   2.09%     2.86%
and M8 at 6.25, M9 at 25/3                  1.71%     2.12%
and M6 every 10 um outside the spine        1.46%     1.72%
and two own-net straps fed under each bump  1.37%     1.54%
==========================================  ========  ========

4 Tracks
========

The spine's M6 straps grew from 8 to 15, some 90 tracks of the spine's
1,187 on M6 (7.6%) and 1.8% of its horizontal tracks. On layout A the
global route's M6 usage was 45.8%, against 46.1% with the first grid, and
6.7% of the die was over what detailed routing can fill, against 8.0%.

5 What was not settled here
===========================

Layout A missed timing after routing (-108.9 ps in func at SS), because the
repair on the global routes was taken back; that and the later layouts are
in *Run 2026-12-20: top, timing correlation*. The current that need not
flow, the spine's repair buffers, was not cut: the setup repair buffers
still drew 52% of the top's power on layout A.

6 The final layout, with the slices' power
==========================================

Once the slice's whole run stood in the same build, sign-off's drop
analysis of the top took each slice's own power from it (19.5 mW, 156 mW
for the eight), on top of the top's own cells (84.6 mW on the final
layout, more than on A because of its repair buffers). The drop then
missed again; the figures are listed below.

===========================  ==================  ==================
Analysis, final layout       VDD                 VSS
===========================  ==================  ==================
Sign-off                     2.49% (17.4 mV)     2.43% (17.0 mV)
Worst place, sign-off        (90.0, 32.4), the   (214, 35), a south
                             centre of           slice's outline
                             ``u_slice_4``
Flow's own solver, same      1.55%               1.68%
powers and feed points
Same, M7 and up ideal        0.79%               0.91%
===========================  ==================  ==================

Sign-off's worst points are the slices' own terminals, at the centre of
their outlines, where the top has no cells; the flow's solver takes a
slice's current at its M6 pins and reads 6.1 mV there. With the slices'
current, the part above M6 grew to about half of the drop in the flow's
solver, since every slice's 28 mA crosses M9, M8 and the M7 straps that land
on its pins. The grid was not derived for that current; the derivation of
the specification, section 10, covers the top's own cells only. Which of
the two readings holds at the slices' centres was not settled.
