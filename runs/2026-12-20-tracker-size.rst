.. ---------------------------------------------------------------------------
.. 2026-12-20-tracker-size.rst    sizing of the completion tracker
.. ---------------------------------------------------------------------------

==========================================
Run 2026-12-20: completion tracker sizing
==========================================

1 Cause
=======

The requirements estimate 194,000 placed cells for eight slices and the top,
and let the tracker's entry count, 64 planned, move within 32 to 96 after the
first synthesis to come nearest that total (*Nemunas-WB Load-Return Writeback
Stage*, section 4.6).

2 Figures
=========

The counts below come from the slice's first synthesis at 64 entries
(``make synth-slice`` at commit ``a73391d``), its synthesis and placement
again at 96 entries (commit ``45d0652``), and the top's first placement
(commit ``f594e81``). Placed counts leave out taps, end caps and fill.

=====================================  ============  ============
Figure                                 64 entries    96 entries
=====================================  ============  ============
Slice, synthesized cells               10,167        11,986
Slice, registers                       3,703         4,143
Slice, placed cells                    12,223        13,473
Top's own placed cells                 36,962        36,962
Eight slices and the top, placed       134,746       144,746
=====================================  ============  ============

Each entry costs about 57 cells at synthesis and 39 at placement. Reaching
194,000 placed cells would need about 1,300 more entries a slice, far past
the accepted range, so every accepted size leaves the total short.

3 Decision
==========

``TRACKER_ENTRIES`` is set to 96, the value nearest the target within the
accepted range, at commit ``694ac03``. It also lets each bank's schedulers
keep the most registers outstanding. The slice's clock tree, hold repair and
routing later added cells, and the routed slice holds 16,458 (*Run
2026-12-20: slice, clock tree and routing*), so the design is about 170,000
cells with the top still to be routed. The shortfall against 194,000 is
listed in the README; no logic was added to reach a size.

4 Not checked
=============

The totals at 64 entries use the top's placement with the 96-entry slice
views, since the top's own cells do not depend on the tracker.
