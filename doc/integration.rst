.. ---------------------------------------------------------------------------
.. integration.rst    notes for chip integration
.. ---------------------------------------------------------------------------

=============================
Nemunas-WB Integration Notes
=============================

1 Block
=======

``nemunas_wb`` is one hard block of a streaming multiprocessor, 535.464 by
203.580 um in ASAP7, clocked at 1.0 GHz. It contains eight copies of the
hardened partition ``wb_slice``, four in R0 (north row) and four mirrored
about the x axis (south row), and 72 ``fakeregfile_64x64`` macros, nine in
each slice. The ports, registers and ordering rules are defined in
*Nemunas-WB Interface*. This document gives the views that chip integration
takes and what the SM around the block must provide.

Release 1.3 (*Nemunas-WB Release 1.3*) is the layout of commit ``0ed9008``
(top final DEF SHA-256 prefix ``14530abccba8b164``, slice ``f58e35cb23b71272``)
with hand-off views that agree with sign-off. Its ``make signoff`` ran from
a clean clone of commit ``6a5ea96`` with an empty build folder (*Run
2026-12-21: release 1.3, whole sign-off*, the release run): both levels
give SIGNOFF PASS, the top in one run of its whole configuration with the
record compared, and the hand-off checks of section 2.3 pass. Every figure
below comes from the release run unless it names another. The items that
remain open are listed in section 8.

2 Hand-off views
================

2.1 Files
---------

``make handoff`` collects the views of both levels from the routed
databases, ``build/handoff/nemunas_wb`` for the top and
``build/handoff/wb_slice`` for the slice, and lists every file with its
SHA-256 in ``SHA256SUMS``. The files of the top are listed below. The slice's
folder holds the same set under its own name.

=========================  ===================================================
File                       Content
=========================  ===================================================
``nemunas_wb.gds``         layout, merged with the slices' GDS, with the
                           macros as empty cells, since the kit has no
                           layout for them
``nemunas_wb.lef``         abstract: pins and an obstruction over the whole
                           outline on every layer from M1 to M9 (the
                           slice's abstract gives its M6 supply straps as
                           pieces of up to 10 um, the same metal)
``nemunas_wb_ss.lib``      timing model at SS (0.63 V, 100 C)
``nemunas_wb_tt.lib``      timing model at TT
``nemunas_wb_ff.lib``      timing model at FF
``nemunas_wb.v``           routed netlist without well taps, in which the
                           slices are instances of ``wb_slice``
``nemunas_wb.spef``        parasitics of the routed top, for every corner
``sdc/MODE_CORNER.sdc``    constraints of each mode (func, mbist, shift,
                           capture, tap) at each corner (ss, tt, ff), one
                           plain file each that names no other file
=========================  ===================================================

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
It is written by the open extractor from the routed DEF with the kit's
rules file and the kit's via resistances, as sign-off extracts: on the
release's top it equals sign-off's own SPEF but for its date line
(*Run 2026-12-21: extraction of the routed top against sign-off's*). The
layout tool's own extraction, on which the layout stages time, gave a
median 9% more capacitance and is not handed off.

The SDCs give the port budgets against the clock arrival at one reference
register of the block, written out as ``-reference_pin``: the register
nearest the mean arrival of its clock on this layout, which differs from
corner to corner, hence one file a corner. They are Tcl SDC (variables, one
procedure, ``{*}`` expansion) and set every clock propagated. To time the
block, read in the timer of choice (OpenSTA or OpenROAD, or any Tcl SDC
reader) the netlist ``nemunas_wb.v`` with the slices' models or netlists,
the Liberty of one corner, ``nemunas_wb.spef``, and then
``sdc/MODE_CORNER.sdc`` of that corner. To time the chip against the block,
read its ``nemunas_wb_CORNER.lib`` and place the chip's own constraints;
the block's SDCs then say what budgets the block was closed to. In the
open timer, the kit's clock-gate cells stop the clock where the scan
enable is held at 1 (shift), because their clock arc carries a condition;
time shift with that condition dropped from the gates' ``GCLK`` arcs, as
sign-off does (the project's run-time copy: ``scripts/icg_liberty.py``).
The slice's folder has its own SDCs in the same form (modes func, mbist,
shift, capture).

2.2 Timing models
-----------------

Each model is written in a session of its own from the routed database and
the SPEF above, in func mode (``test_mode`` 0, ``scan_en`` 0, MBIST idle), with the
slices read as their own models. One corner a session keeps the fast model
from taking the slow clock-to-output. The views' SDC holds off the
``BUFx4_ASAP7_75t_L`` drivers that the mode SDCs put on every input, the
clock included, so that no arc counts a driver. With the layout tool's
timer the models came out byte-identical with and without the drivers (SS,
both levels).

The checks at the inputs carry the block's 5% early and late derates. The
clock-to-output arcs are nominal, and take the chip's own derate. Both were
seen in a timing session of the routed top at FF, on two inputs and three
outputs. Clock uncertainty is not in the models. ``rst_n`` and ``trst_n``
have setup arcs only, because their paths are bounded by ``set_max_delay``
without a hold check, and ``test_mode`` and ``scan_en`` have none, being held
by case analysis.

2.3 Checks
----------

``make handoff-check`` compares the top's views with the layout they came
from. The abstract's outline, every pin (name, direction, use, layer and
box) and the cover of every routed shape of the DEF by an obstruction or a
pin are compared exactly, to the database unit. Each corner's model is
compared with the port slacks of a sign-off run on the same layout, in func
mode. Each port's setup slack, less what the model predicts, gives the late
clock arrival of the register that sign-off counts the port budgets from,
and each hold slack gives its early arrival. Every port must lie within the
spread of the registers' clock arrivals that sign-off lists for that clock
and corner, and the mean of late and early must meet sign-off's own figure
within the same tolerance.

The tolerance has one reason. Sign-off counts every budget from one
reference register and credits the clock tree that it shares with the
port's own register, while the model counts from the clock pin to each
port's register, and the difference lies within the registers' spread.
The models are written from the same extraction as sign-off's; written
from the layout tool's own, the SS model put two long scan outputs 27 to
29 ps from the others and failed (*Run 2026-12-21: extraction of the routed
top against sign-off's*).

The results are listed below, from ``make handoff-check`` in the release
run, against the slack reports of that run's sign-off of the top. It
passed: the abstract with 0 faults, and the models at SS, TT and FF with 0
faults. The worst column gives the largest difference of any port from the
others; the inputs of ``clk`` lie within 1.0 ps of their median at every
corner, and the outputs take the spread.

=========  =========  ==========================  =========  =========  ========
Corner     Clock      Reference register, late    Sign-off   Worst      Spread
                      and early (ps)              mean (ps)  port (ps)  (ps)
=========  =========  ==========================  =========  =========  ========
SS         clk        392.0, 337.3                363.9      -22.1      26.7
TT         clk        300.5, 258.5                279.1      -12.8      28.6
FF         clk        247.7, 215.0                231.0      -10.6      29.2
SS         tck        169.9, 143.1                169.7      +21.8      79.4
TT         tck        120.4, 103.7                122.0      +16.7      59.5
FF         tck        92.7, 80.6                  94.8       +13.8      47.3
=========  =========  ==========================  =========  =========  ========

The abstract check passed on 10,711 pins with 13,077 shapes and on every
routed shape of M1 to M9. 10,702 ports were compared at each corner. ``rst_n``
and ``trst_n`` are bounded paths and ``scan_out[135]`` crosses from ``tck``
to ``clk`` under ``set_max_delay``, so sign-off gives them no port slack.

``make handoff-check-planted`` runs both checks on copies with one fault
each, and passes only when both fail::

   check_views: abstract nemunas_wb.lef: pin alu_addr[0]: 1 DEF shapes missing,
     first M3 (88.488 203.180 88.506 203.580); 1 LEF shapes not in the DEF,
     first M3 (88.524 203.180 88.542 203.580)
   check_views: FAIL abstract nemunas_wb.lef: 1 faults
   check_views: timing nemunas_wb_ss.lib: clk hold output hold_alu[0]: +94.0 ps
     from the others (sign-off slack 295.8 ps, tolerance 26.7 ps)
   check_views: FAIL timing nemunas_wb_ss.lib: 1 faults

The check does not see a shift that moves every arc of one clock by less
than the spread, and it times func mode only, whose constraints the models
take.

``make handoff-sdc-check`` times both levels under the project's SDCs and
under the hand-off SDCs, every mode at SS, TT and FF in sessions of their
own, and wants the same setup and hold slack at every port. In the release
run it passed 27 of 27 comparisons, the largest difference 0.00 ps; the
reference registers it wrote are those of sign-off's own run in all
fifteen of the top's mode and corner sessions (compared on the same layout,
*Run 2026-12-21: extraction of the routed top against sign-off's*, section
6). ``make handoff-sdc-check-planted`` raises one budget by 10 ps in a copy
and sees the check fail.

3 Physical
==========

3.1 Outline and pins
--------------------

The outline is 535.464 by 203.580 um with its origin at the lower left. The
block routes signals on M1 to M7 and carries power on M8 and M9. Every signal
pin is 0.4 um deep at the outline. The ports by edge are listed below, with
the span that their pins cover along the edge.

=======  ==============================================  =========  ====================
Edge     Ports                                           Layers     Span (um)
=======  ==============================================  =========  ====================
West     ``ret_*`` (three streams)                       M4, M6     y 9.2 to 194.4
West     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``  M4, M6     y 102.1 to 102.4
West     ``scan_in``                                     M4, M6     y 2.1 to 201.5
East     ``rel_*``, ``hold_alu``                         M4, M6     y 49.8 to 153.7
East     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``  M4, M6     y 100.3 to 103.3
East     ``scan_out``                                    M4, M6     y 2.4 to 201.2
North    ``alu_*``, ``bank_*`` of slices 0 to 3          M3, M5     x 32.0 to 520.7
South    ``alu_*``, ``bank_*`` of slices 4 to 7          M3, M5     x 32.0 to 520.7
=======  ==============================================  =========  ====================

The pins of a slice's ALU and bank ports stand over that slice in lane
order, west to east, in both rows. Pin widths are 0.018 um on M3, 0.024 um
on M4 and M5, and 0.032 um on M6.

3.2 Power grid and bumps
------------------------

VDD and VSS enter on M9. The block's M9 straps are 2 um wide and run the
full height, 25/3 um apart within a net: VDD at x = 7.166 + 8.333k um and
VSS at x = 3.0 + 8.333k um, 64 straps each. Both nets also have pins where
the M8 straps, the M1 and M2 rails and some M6 straps meet the outline. The
grid assumes the bump pattern below, which sign-off's drop analysis takes
as its sources.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Array                       11 columns from x = 21.75 um, 4 rows from
                            y = 26.79 um, at 50 um pitch, 44 bumps
Nets                        22 bumps each, in a checkerboard with VDD at
                            (21.75, 26.79)
Pad                         16 um, covering two M9 straps of its own net
Feed points                 three on each of those straps under the pad,
                            6 um apart
==========================  ===================================================

With these bumps, sign-off's static drop of the top is 1.46% on VDD and
1.275% on VSS, against a budget of 1.8% in the top, both at the top's own
cells in the west head (the clock root and a logic cell), and the slice's
own is 0.30% and 0.41% against 0.6% (release run). The slice's abstract
gives each of its M6 supply straps as pieces of up to 10 um, cut midway
between the top's M7 straps, since sign-off's analysis takes a block's
current at the centre of each supply shape. The project's own solver, with
each slice's current spread over its pins (``make ir-top``), reads 1.44%
and 1.37%. All these figures are estimates, since each macro counts as
1.2 mW. The grid is derived in *Nemunas-WB
Load-Return Writeback Stage*, section 10.

4 Clocks
========

The clocks and their insertion delay are listed below. The insertion delay
is the model's clock-tree path from the clock pin to the registers, at 0 ps
input transition (the models' ``min_clock_tree_path`` and
``max_clock_tree_path``).

=======  ==========================================  ===========  ===========  ===========
Clock    Requirement                                 SS (ps)      TT (ps)      FF (ps)
=======  ==========================================  ===========  ===========  ===========
``clk``  1.0 GHz in mission, MBIST and capture,      311 to 383   240 to 299   199 to 252
         100 MHz in scan shift
``tck``  at most 50 MHz, asynchronous to ``clk``,    117 to 174   84 to 125    65 to 98
         may stop
=======  ==========================================  ===========  ===========  ===========

These are the rising edges of the release's models (``make handoff`` in the
release run); ``tdo``'s falling-edge register is reached in 61 to 101 ps at
SS.

The port budgets of the block count from the mean clock arrival at its own
registers, which sign-off puts at 363.9 ps at SS, 279.1 ps at TT and 231.0 ps
at FF behind the ``clk`` pin (the release run's sign-off of the top). The
chip's clock tree must therefore reach the ``clk`` pin that much ahead of the
registers that talk to the block for the budgets of *Nemunas-WB Load-Return
Writeback Stage*, section 8.1, to hold. The clock tree reaches the slices'
clock pins early by their own insertion delay. After clock tree synthesis
the tree of ``clk`` had 5,662 sinks, 333 buffers of which 274 drive
registers, with 227.8 to 406.0 ps to its sinks and a largest slew of
58.8 ps at a register, on estimated wires (``build/nemunas_wb/6_1_cts.log``
of the release run). On the routed layout sign-off's clocks check passes in the
top's whole configuration (34 of 34 items in the release run): a largest
clock-pin slew of 46.0 ps at TT (limit 60 ps), and every port register of
``clk`` within 10.6 ps of the mean at SS in func mode (limit 50 ps; 139.1 ps
in shift, against 500 ps).

``tdo`` changes on the falling edge of ``tck``. While ``test_mode`` is high,
a clock mux inside the block clocks the ``tck`` domain from ``clk``.

5 Reset
=======

``rst_n`` resets the ``clk`` domain. It may fall at any time, must stay low
for at least 6 ``clk`` cycles, and is released through a two-stage
synchronizer and a two-stage pipeline inside. The sequence is listed below.
E is the first ``clk`` edge that samples ``rst_n`` low and R the first that
samples it high again.

=====================  ======================================================
Edge                   Event
=====================  ======================================================
E to E+4               transfers may still be accepted, and one that has not
                       reached the bank port by E+4 is lost
E+5 until R+5          every ``ret_*_ready`` low at each edge from E+5 to R+5
                       (its register falls at E+4); ``hold_alu`` high, no
                       bank write, release or credit, ALU inputs ignored
R+5                    first ALU result sampled
R+6                    first fragment accepted
=====================  ======================================================

``rst_n`` leaves the TAP, its instruction and the MBIST results alone.
``trst_n`` resets the TAP and every ``tck`` register asynchronously, with
``tck`` running or stopped, and leaves the ``clk`` domain alone. ``tms`` must
be high while ``trst_n`` rises. ``trst_n`` must be low at every power-up, in
every mode (for example from the chip's power-on reset), because the MBIST
request and status register are reset by ``trst_n`` alone. ``test_mode`` and
``scan_en`` must be low in mission.

6 Schedulers
============

The sub-core schedulers must keep the rules below, from *Nemunas-WB
Load-Return Writeback Stage*, section 2, and *Nemunas-WB Interface*,
section 5.

==================  ==========================================================
Rule                Requirement
==================  ==========================================================
Halves              each half of a destination register arrives in exactly
                    one fragment, and a half without active lanes is sent
                    with mask 0
Tracker             at most 96 registers outstanding on one bank, from the
                    first half entering the block until its release
Ordering            never an ALU result and a load outstanding to one bank
                    address at once
Hold                no ALU result issued to bank b from the cycle after
                    ``hold_alu[b]`` is seen high (results already issued
                    are still written)
Core reset          a core reset clears the trackers, so a register not
                    released by then is never released; the schedulers drop
                    such registers or send both of their halves again, never
                    one half alone
==================  ==========================================================

A register is released on ``rel_*`` two cycles after the bank write that
completes it. A register beyond the tracker's 96 entries is still written but
never released, and sets that slice's sticky overflow flag, which the TAP
reads with the instruction OVERFLOW and only a core reset clears.

``hold_alu[b]`` rises in the cycle after slice b's buffer reaches its
high-water mark, or after 32 cycles without a buffer read while the buffer
holds an entry. The mark is 48 of 64 entries after reset. A configuration
packet (``ext`` = 7 on the fill stream) sets each slice's mark from 1 to 64
and the aging limit of the router. The buffer never overflows, since the
router launches only against the slice's credits.

7 Test
======

Scan has 136 chains (chain 16b+k is slice b's chain k, chains 128 to 135
are the top's), shifted at 100 MHz on ``clk`` with ``test_mode`` high. The
test setup, the chain description and the states of both resets during shift
and capture are given in *Nemunas-WB Scan Test*. March C- on all 72 macros
runs from the TAP, and its instructions, run length and result bits are given
in *Nemunas-WB Memory BIST*. Functional traffic stops during an MBIST run and
resumes with empty buffers.

8 Known limits
==============

The limits that remain open are listed below, each with its figure and the
run that made it. A figure that rests on the macro power estimate (1.2 mW a
macro) or on the macro's typical-only timing view, scaled to SS and FF, is an
estimate.

==========================  ===========================================  ==========================================
Limit                       Figure                                       Run
==========================  ===========================================  ==========================================
Static drop (estimate)      sign-off reads VDD 1.46%, VSS 1.275%         release run (commit ``6a5ea96``)
                            against 1.8%, with the slice's supply
                            shapes in pieces; the figures rest on
                            1.2 mW a macro
Setup margin                the flow reads 0 ps of setup slack in func   release run
                            at SS; sign-off's slack check passes with
                            0 ps
Size                        70,113 cells in the top, most of them        *Run 2026-12-21: top, hold delay at
                            repeaters in the spine, with 5,154 hold      the input forks, repair on the
                            cells on the return-stream inputs            routes*; release run
Slice timing views          the slice's models, which the top's layout   *Run 2026-12-21: extraction of the
                            and its sign-off read, come from the layout  routed top against sign-off's*,
                            tool's extraction; from the kit-rule         section 4
                            extraction some arcs move by up to 25 ps
                            (``bank_data`` clock-to-output +21.7 ps at
                            SS); flat timing of the top on the
                            kit-rule extraction of both levels passes
                            (setup -0.0 ps at SS, hold +1.7 ps at FF)
TAP ports in the models     ``tdo`` lies 13.8 ps (FF) to 21.8 ps (SS)    ``make handoff-check``, release run
                            from ``tms`` and ``tdi`` in the check,
                            within its 47 to 79 ps; the mean reference
                            arrival that the TAP ports give is 8 to
                            13 ps below sign-off's
Outline                     the M9 straps and the abstract's             routed DEF and abstract of commit
                            obstructions reach 9 nm beyond the north     ``759c96b``; the grid's scripts have
                            and south edges                              not changed since
Macros                      no layout, so they are in neither DRC nor    release run
                            LVS, and timing through them is an
                            estimate
Antennas                    not judged, since the kit's LEF has no       release run
                            antenna rules, and the abstract carries no
                            antenna values
==========================  ===========================================  ==========================================
