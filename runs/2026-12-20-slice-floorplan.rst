.. ---------------------------------------------------------------------------
.. 2026-12-20-slice-floorplan.rst    outline, macro row and grid of the slice
.. ---------------------------------------------------------------------------

=================================
Run 2026-12-20: slice, floorplan
=================================

1 Result
========

The outline is sized from the synthesized netlist at 56% (cells and macros
over the core) as a 2:1 rectangle, on whole sites and pairs of rows, at
commit ``a73391d`` (``make floorplan-slice``). The figures are listed below.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Core                            114.534 x 57.240 um (1.08 um margin)
Die                             116.694 x 59.400 um
Starting utilization            56.0%
Macro row                       y 15.704 to 43.704 um, centred
Pin channels                    7.859 um
Taps                            108 taps, 208 end caps, 40 um apart
Pins                            1,703 on M3 and M5, 6,768 slots
Power grid                      M1 and M2 rails, M5 straps 4.32 um apart,
                                M6 straps 5.4 um apart (block pins)
==============================  ===========================================

The macros stand as below, data pairs turned R180 (pins east) and MX (pins
west) around their channels, the tag macro MX with its channel to the west.

==========================  ======  ==========  ============================
Macro                       Turn    x (um)      Lanes above
==========================  ======  ==========  ============================
``u_sram_d0``               R180    1.080       0 and 1
``u_sram_d1``               MX      17.299      2 and 3
``u_sram_d2``               R180    25.659      4 and 5
``u_sram_d3``               MX      41.878      6 and 7
``u_sram_tag``              MX      58.096      centre (7 and 8)
``u_sram_d4``               R180    66.456      8 and 9
``u_sram_d5``               MX      82.675      10 and 11
``u_sram_d6``               R180    91.035      12 and 13
``u_sram_d7``               MX      107.254     14 and 15
==========================  ======  ==========  ============================

2 Channels narrower than planned
================================

Nine macros of 8.36 um and five 10 um channels need 125.2 um of core. The
specification's 135 um slice rests on 22,000 cells, but the netlist has
10,167, so the 56% outline is only 114.5 um wide. Held to 10 um channels
(``macro_pin_channel_min`` set to 10 for the trial), the floorplan stops:

::

   outline: cells 1566.8 um2, macros 2106.7 um2, core 114.534 x 57.240 um, die 116.694 x 59.400 um
   outline: starting utilization 56.0%
   Error: floorplan.tcl, 72 floorplan: 7.86 um pin channels are below the 10.00 um least

The channels now take what the row leaves, up to 10 um and no less than
6 um, and the data pairs shift from their ideal place under their lanes by
least squares, keeping their order. Each data macro's centre stays within
one lane of its two lanes. A 7.9 um channel still holds about 220 M3 and 160
M5 tracks for the 288 pins of a pair. The other way out, a core wider than
56% gives, would leave the bands emptier still.

The runs are compared below.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Pin channels                      10.0 um (held)      7.859 um (derived)
Macro row                         125.2 um needed     114.5 um, fits
Starting utilization              55.5% (rounded up)  56.0% (nearest)
================================  ==================  ==================

The outline first rounded width and height up, which gave 55.5%; it now
rounds to the nearest site and row pair.

3 Not checked
=============

The grid's IR drop is not judged before routing. The channels hold no rows
(pieces under 14 um are dropped by the tap step, and each channel is a hard
placement blockage), so hold buffers for the macro inputs must stand at the
channel mouths; whether they fit there is open until clock tree synthesis.
