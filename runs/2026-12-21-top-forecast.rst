.. ---------------------------------------------------------------------------
.. 2026-12-21-top-forecast.rst    the top's estimates from the tool's own model
.. ---------------------------------------------------------------------------

========================================================
Run 2026-12-21: top, estimates without fixed wire values
========================================================

1 Result
========

The gap between the estimates behind the tree and the first global route
(*Run 2026-12-20: top, timing correlation*) was tried a second way: the
top's estimates took no fixed value a micrometre for signal wires (the
flow sets those of M2 to M5), so that the layout tool worked its own values
out from the LEF's layers, with the kit's layer values and the clock on M5
as before. The trial ran in a separate working copy of commit ``e5e7943``
from the floorplan to the global routes and was stopped in detailed
routing; it was not committed.

===================================  ==============  ==============
Stage (flow's timing, func, ps)      Base            Trial
===================================  ==============  ==============
Placement                            +108.0          -416.5
Tree, after repair                   -0.0            -0.0
Setup buffers behind the tree        26,728          37,809
Hold cells behind the tree           7,565           7,331
Global route, first                  -366.1          -364.8
Global route, after repair           -77.8           -350.4
===================================  ==============  ==============

The tool's own values read the placed wires far slower than the fixed ones
(-416.5 against +108.0 ps), and repair behind the tree then added 11,000
more buffers, yet the first global route landed where the base's did. The
gap is therefore not the wire's value a micrometre, which both estimates
take for a straight route: it is where the routes go. The base's global
router started with 648,742 tracks of overflow on 88,468 gcell edges and
ended its iterations with the drop-mux bands along the spine's edges still
above what detailed routing can fill (8.0% of the die in the earlier
record), so the spine's nets detour, and the repaired paths lie on those
nets. The next step is the routing plan of the spine, not the estimate.

Together with the trial of 1.45 times the wire (B in the correlation
record, stopped in placement with 247,854 buffers), this is the second
attempt on the estimate; neither is in the flow.
