.. ---------------------------------------------------------------------------
.. 2026-12-21-top-gap-trials.rst    estimates and drop bands against the gap
.. ---------------------------------------------------------------------------

============================================================
Run 2026-12-21: top, two more trials on the global-route gap
============================================================

1 Estimates without fixed wire values
=====================================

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

2 A wider drop band
===================

The worst places of the base's global route lie in the drop-mux bands, the
8.1 um along each spine edge where each slice's input drivers stand. A
second trial, again in a separate working copy of ``e5e7943``, widened
those bands to 12.0 um, so that the drivers and the inputs that reach them
along the spine spread over half as much height again, and ran to the end
of the global-route stage.

===================================  ==============  ==============
Figure                               Base            Band 12.0 um
===================================  ==============  ==============
Placement                            +108.0          +103.7
Setup buffers behind the tree        26,728          27,162
Hold cells behind the tree           7,565           7,613
Overflow of the first routes         648,742 tracks  576,619 tracks
                                     on 88,468       on 81,400
                                     gcell edges     gcell edges
Global route, first (worst, total)   -366.1,         -371.6,
                                     -173,129.6      -149,645.2
Global route, after repair           -77.8           -186.1
Crowded places at the stage's end    69              146
===================================  ==============  ==============

The wider bands took 11% off the first routes' overflow and 14% off the
total slack missed, but not the worst path, and the stage ended with twice
the crowded places; the band's width is not the gap's cause either.

3 Where that leaves the gap
===========================

Three different attempts on the estimate and the spine's placement have
not closed it: the trial of 1.45 times the wire (B in the correlation
record) could not be placed (stopped with 247,854 buffers), and the two
above left the first global route within 6 ps of -366 ps. None is in the
flow. The gap stays open in the README with
its figure; what remains untried is a routing plan that gives the spine's
long buses their own layers and tracks, counted against the tracks that
the grid takes (*Nemunas-WB Load-Return Writeback Stage*, section 10).
