.. ---------------------------------------------------------------------------
.. 2026-12-21-top-drop-slices.rst    the top's drop with the slices' current
.. ---------------------------------------------------------------------------

===========================================
Run 2026-12-21: top, IR drop at the slices
===========================================

1 Result
========

Sign-off's ``ir`` check of the layout of commit ``759c96b``, the first to
count each slice's own power (19.48 mW, 27.8 mA a rail) in the top's
analysis, read 2.49% on VDD and 2.43% on VSS, against 1.8%. Both worst
points are slice instances at their centres. The top's own worst pins read
1.51% and 1.48% in the same run. The worst points come from the way the
solver that sign-off runs feeds a hardened block, not from the grid, and
``make ir-top`` now solves the same grid with each slice's current spread
over its pins. Both rails are within 1.8% there.

The table below lists the figures. All rest on the macro power estimate
and are estimates.

===================================  ===========  ===========
Figure                               VDD          VSS
===================================  ===========  ===========
Sign-off, worst (a slice's centre)   2.49%        2.43%
Sign-off, the top's own worst pin    1.51%        1.48%
``make ir-top``, worst               1.53%        1.67%
``make ir-top``, worst slice         0.85%        0.83%
Slice's own drop (slice sign-off)    0.30%        0.41%
===================================  ===========  ===========

With ``make ir-top``'s figures, the requirement's figure (both levels
added, at 1.25 times the workload's power) is 2.29% on VDD and 2.60% on
VSS, against 3%.

2 How sign-off's solver feeds a slice
=====================================

The current file of sign-off's run (``ir/VDD.current.csv``) shows every
slice's current leaving the grid at eleven nodes on VDD, one on each of the
slice's M6 supply pins, all at the slice's centre line (x = 89.991 um in
``u_slice_4``). Each carries 2.53 mA, the slice's 27.8 mA split over its
eleven pins. The M6 piece on each side of such a node then carries the
whole of it to the next M7 crossing, 4.0 um and 6.0 um away:

.. code-block:: text

   M6,86.0000,32.4400,M6,89.9910,32.4400,1.520e-03
   M6,89.9910,32.4400,M6,96.0000,32.4400,1.009e-03
   M6,96.0000,32.4400,M6,106.0000,32.4400,6.780e-08

The pieces further along the same pin carry some 10 nA. Inside the slice,
that current is drawn by its cells all along its pins (the slice's own
drop check feeds them over their whole length).

The same solver was run again on the same database, powers and feed points,
with the layers above a level made ideal conductors. The slice's centre
node and the top's own worst pin then read as listed below.

==================================  ================  ==============
Layers that carried the drop        u_slice_4 centre  top's own worst
==================================  ================  ==============
All, as drawn                       17.4 mV           10.5 mV
M7 up ideal, V6 up as drawn         9.6 mV            6.2 mV
M7 and V6 up ideal                  8.0 mV            5.0 mV
==================================  ================  ==============

With nothing above M6 left, the 4 um of M6 beside the node
(5.3 ohm at 1.52 mA) still gives the 8.0 mV, which no strap above M6 can
take away.

3 The own run
=============

``make ir-top`` (``flow/nemunas_wb/ir.tcl``) reads the routed database and
takes the instance powers, the supply voltage and the sheet and via
resistances that sign-off's drop check gave its solver (88,055 instances,
240.4 mW), and the feed points of ``signoff/nemunas_wb.toml`` (132 a rail,
2 um squares on M9). The layout tool's solver spreads each slice's current
over all the nodes of its supply pins: in ``u_slice_4`` 288 M6 to M7 vias
carry 28.6 mA, at most 0.19 mA each. The worst pins are then the top's own,
in the west head, a clock buffer at (8.9, 82.9) on VDD and a repair buffer
at (28.1, 52.4) on VSS, as in sign-off's run without the slices.

The run was seen to fail with the limit tightened to 1.0%
(``make ir-top IR_LIMIT=1.0``).

4 Not done
==========

The grid was not changed for this. A strap placed on each slice's centre
line would only serve the solver's model: the 8.0 mV on M6 stays unless an
M7 strap of each rail crosses every pin exactly there, and VDD and VSS sink
on one line. The current density of the slices' pins on M6 and of the vias
into them was not judged (ASAP7 gives no limit).
