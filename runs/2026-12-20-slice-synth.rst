.. ---------------------------------------------------------------------------
.. 2026-12-20-slice-synth.rst    first synthesis of the slice
.. ---------------------------------------------------------------------------

=================================
Run 2026-12-20: slice, synthesis
=================================

1 Result
========

The slice ``wb_slice`` was synthesized at SS (0.63 V, 100 C) with LVT and
SLVT cells, ``TRACKER_ENTRIES`` = 64 from the RTL, at commit ``a73391d``
(``make synth-slice``, four threads). The figures are listed below.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Standard cells                  10,167 (plus 9 macros)
Registers                       3,703
Cell area                       1,566.8 um2 by LEF (macros 2,106.7 um2)
SLVT share                      95 of 10,167 cells (0.9%)
Estimated slack                 +4 ps at 1,000 ps
Latest path                     ``hold_alu_n`` register to ``hold_alu``
==============================  ===========================================

The count is 46% of the 22,000 cells planned in the specification
(section 11). The tracker costs about 57 cells an entry: a trial at
``TRACKER_ENTRIES`` = 96 gave 11,977 standard cells and 4,143 registers, so
eight slices and the top stay far below the 194,000 placed cells of section
4.6 even at the largest legal size. The size stays as the RTL sets it.

2 Port paths and the clock tree
===============================

The first run on the slice RTL (commit ``5ffb6a3``) estimated the clock as
missed by 123 ps, with 10,032 cells and 3,629 registers (the synthesis log
lines are kept in ``tools/logs/2026-12-20-slice.txt``). The path was the hold register to its output, whose 880 ps budget leaves
90 ps. The synthesis estimate counts output delays from the clock port and
so charged the depth of the coming clock tree to that path, while the slice's
budgets count from the mean clock arrival at its registers (``at_mean_arrival``
in the SDC). A clock that is missed by that much relaxes the whole clock in
synthesis. The synthesis recipe now takes ``SYNTH_PORT_CLOCK = registers``
for the slice, which drops the tree's depth from port paths; internal paths
keep their uncertainty and derates. The same RTL then met the clock.

The runs are compared below.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Cells (with macros)               10,032              9,934
Estimated slack                   -123 ps             +2 ps
Latest path                       ``hold_alu``        occupancy counter
================================  ==================  ==================

3 Not checked
=============

The synthesis estimate is not placed timing; the placed figures are in
*Run 2026-12-20: slice, placement*. The netlist of this run was proved equal
to the RTL only after placement (``make equiv-slice``), not on its own.
