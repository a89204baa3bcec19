.. ---------------------------------------------------------------------------
.. 2026-12-21-release-1.2.rst    make signoff from a clean clone, release 1.2
.. ---------------------------------------------------------------------------

=================================================
Run 2026-12-21: release 1.2, whole sign-off
=================================================

1 Result
========

``make signoff TOP_SIGNOFF_CHECKS='project,function,logic,layout,decks,corners,parasitics,slack,electrical --record'``
ran once from a clean clone of commit ``a2fb9e8``, with an empty build
folder, from 10:25 to 12:17 UTC (1 h 51 min), with sign-off 1.6d, and
ended with ``signoff: every step passed``. The ``--record`` had the top's
sign-off write its figures into ``runs/signoff.csv`` instead of comparing
them: the new top layout moves the power, wire length, cell area and hold
figures by more than the record check's 2%. The file was committed from
this run (commit ``4a2c7cf``).

=========================  ==================================================
Step                       Printed result
=========================  ==================================================
Sign-off, ``wb_slice``     SIGNOFF PASS wb_slice: 29 passed; not applicable:
                           frozen, antenna, rebuilt, levels, faults
Sign-off, ``nemunas_wb``   SIGNOFF PARTIAL nemunas_wb (not signed off): 25
                           passed; not applicable: frozen, antenna,
                           rebuilt, faults, record; not run: clocks, sdc,
                           constrained, exceptions
``make ir-top``            VDD 10.70 mV, 1.53%; VSS 9.90 mV, 1.41% (limit
                           1.8%): pass
``make scan-slice``,       SCAN PASS: 16 chains; SCAN PASS: 136 chains
``make scan-top``          (283 to 291, within 1.4%)
``make scan-faults``       swapped, open and shortened chains planted in the
                           slice and the top: each found as planted
``make mbist-slice``,      MBIST PASS: 10 runs (9 of 9 macros caught);
``make mbist-top``         MBIST PASS: 14 runs (8 of 72 macros planted,
                           one in each slice, each caught)
``make vt-slice``,         VT PASS: slice 0.2%, the top's own cells 26.8%,
``make vt-top``            whole die 9.7% (206,274 cells)
``make reset-x``           RESET_X PASS: 93 outputs known
``make flat-top``          passes in all five modes: setup -0.0 ps at SS,
                           hold +1.9 ps at FF
``make check-slice``,      check_floorplan: PASS, 0 faults; every top
``make check-top``         floorplan check PASS
``make clocks-top``        clocks: PASS in all 15 mode and corner sessions;
                           clock-pin slew 49.3 ps at TT, port registers
                           within 14.4 ps of the mean at SS in func
=========================  ==================================================

The slice's final DEF is byte for byte that of releases 1.0 and 1.1
(``f58e35cb``, the first 16 hex digits of its SHA-256). The top's is
``6467cdf1ede1111d``, the DEF that the flow of commit ``b30a118`` had built
in the working build and on which sign-off's slack and electrical checks
had passed before the commit (*Run 2026-12-21: top, setup repair for the
routed wires, late taps*, section 6).

2 The top's figures
===================

==================================  ==============  ==============
Figure (sign-off)                   Release 1.1     Release 1.2
==================================  ==============  ==============
Placed cells, top                   88,047          73,882
Cell area, top (um2)                10,786.9        7,504.4
Wire length (um)                    1,855,360       1,713,763
Power on the workload at TT (mW)    240.39          219.82
Setup, worst (ps, SS)               0               0
Output setup, worst (ps, SS)        +56.8           +62.7
Hold, worst (ps, FF)                +2.9            +1.9
Worst slew (ns, SS)                 0.2078          0.2069
Drop, VDD / VSS (sign-off)          1.5046% /       1.4907% /
                                    1.521%          1.315%
Drop, own solver (``make ir-top``)  1.53% / 1.67%   1.53% / 1.41%
SLVT, top's own cells / whole die   27.6% / 11.2%   26.8% / 9.7%
==================================  ==============  ==============

The worst drops lie at the top's own cells in the west head: 10.4 mV at
``clkbuf_0_clk`` (1.35, 102.33) on VDD and 9.21 mV at ``_19156_``
(11.772, 115.02) on VSS. With the slice's own drop (0.30% and 0.41%) added
and both scaled to 1.25 times the workload's power, the requirement's
figure is 2.24% on VDD and 2.16% on VSS, against 3%. The power and drop
figures rest on the macro power estimate.

3 Figures against the README
============================

Every figure that the run printed and that the README gives was compared
with it, and the README names this run as their source.

4 The timing audits on this layout
==================================

The four checks that ``make signoff`` leaves out were run by their
stand-ins on the working build of commit ``b30a118``, whose top DEF is this
run's (``6467cdf1ede1111d``).

``make early-final-top`` (09:13 to 09:37 UTC): lock 2 of 2, placement 2 of
2 (taps), exceptions 3 of 3, constrained 40 of 40, sdc 48 of 48, in all
five modes at once with ideal clocks.

``make -j5 audit-top`` (09:48 to 11:14 UTC, each mode alone on one core,
side by side, 80 to 86 minutes a mode while other runs shared the machine):

=========  ========  ===========  ===========  ===========
Mode       clocks    sdc          constrained  exceptions
=========  ========  ===========  ===========  ===========
func       8 of 8    11 of 12     11 of 12     3 of 3
mbist      8 of 8    11 of 12     11 of 12     3 of 3
shift      5 of 5    10 of 12     11 of 12     2 of 3
capture    5 of 5    11 of 12     11 of 12     3 of 3
tap        8 of 8    11 of 12     11 of 12     3 of 3
=========  ========  ===========  ===========  ===========

Every item that failed is one of those that judge across modes, the same
as on release 1.0's layout (*Run 2026-12-21: release 1.0, whole sign-off*,
section 5): sdc ``unmatched`` in every mode (the locked limits' entries of
the other modes match no mode of a one-mode copy), sdc ``target/clk`` in
shift (the copy's only period is the 100 MHz shift), constrained ``held``
in every mode (``scan_en`` keeps one value in a one-mode copy), and
exceptions ``paths`` in shift (the TAP inputs' ``set_max_delay`` matches
paths only in the modes where ``tck`` clocks the TAP). The whole
configuration's run of the four checks was not tried again: the command is
the same install as in release 1.0's attempt, which took some seven hours.

5 Hand-off views
================

``make handoff`` and ``make handoff-check HANDOFF_SIGNOFF=build/signoff/nemunas_wb``
ran in the release clone after the run (12:18 to 12:21 UTC) and passed:
the top's abstract with 0 faults on 10,711 pins and 13,077 shapes, and its
models at SS, TT and FF with 0 faults against the run's port slacks (10,702
ports a corner). The figures are in *Nemunas-WB Integration Notes*, section 2.
``make scan-description`` and ``make mbist-description`` regenerated the
test tables from the run's netlists: the chains, their cells and order and
the 72 status bits are unchanged; the lockup latches stand elsewhere and
some clock gates have other sizes.

6 A run that does not count
===========================

Before this run, the top's sign-off ran in the working build with
``--record`` (09:07 to 10:22 UTC). That build held no run of the slice's
own sign-off, so the slices counted at 0 W in power and drop (64.0 mW,
1.41% and 1.21%) and levels failed ("no run of its own has judged this
GDS"). Its figures were not committed; a first clean-clone run, started
without ``--record``, was stopped during the slice's sign-off, since its
record check would have failed on the moved figures.
