.. ---------------------------------------------------------------------------
.. design_review.rst    review findings against the plan
.. ---------------------------------------------------------------------------

========================
Nemunas-WB Design Review
========================

1 Findings
==========

The plan was reviewed twice against the requirements by reading it through
concrete cases, and release 1.5's change of function was read in the same
way before it was built. Each finding that held is listed below with its
failing case, its severity, the fix taken into the specification, and the
test or run that covers it. Bench runs are named by their plusargs (see
*Nemunas-WB Test Plan*); runs of the flow are named by their record under
``runs/``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With registers R1 to R64 holding their first halves, R65's first half
       finds no tracker entry and is never released; stalling the drain
       instead deadlocks the slice behind R65.
     - high
     - Interface rule 2 bounds the outstanding registers; a full tracker never
       stalls the drain; overflow is a sticky flag read through the TAP, and
       the register without an entry gets no release (spec 4.5).
     - bench run ``tracker`` (N and N+1 outstanding)
   * - 2
     - At power-up with ``trst_n`` low and ``tck`` stopped, a synchronously
       reset instruction register keeps a random value and can start MBIST.
     - high
     - The TAP and every ``tck`` register reset asynchronously from
       ``trst_n``, scanned through a mux ahead of D; ``trst_n`` is held
       inactive in test mode (spec 5.3, 5.4).
     - four-state reset run with ``tck`` stopped (first full pass); bench run
       ``reset`` (``trst_n`` in mid-traffic)
   * - 3
     - The kit's macro Liberty counts 1.345 pJ an edge on two clock pins, so
       72 macros read about 480 mW instead of 86.4 mW.
     - high
     - The flow and sign-off read run-time copies of the macro's Liberty
       without power groups; sign-off adds 1.2 mW a macro (spec 10).
     - power report of the first full pass (10.8 mW a slice)
   * - 4
     - A mark of 0 holds the ALU for good; a mark of 100 never holds, the
       buffer fills and credits stop every stream.
     - medium
     - Marks are legal from 1 to 64; the router clamps other values (spec 3).
     - bench run ``config`` (marks 0, 1, 64, 65, 127 and a mark lowered below
       occupancy)
   * - 5
     - A core reset after MBIST done clears the flags while the TAP's
       synchronized done still reads 1.
     - medium
     - The result is copied into a ``tck`` status register, cleared only by
       ``trst_n`` or a new start (spec 5.5).
     - bench run ``mbist`` (core reset between done and the TAP read)
   * - 6
     - MBIST waits for credits, but a slice below its mark with an ALU result
       every cycle never drains.
     - medium
     - MBIST control raises ``mbist_hold`` into every hold register while it
       waits (spec 5.5).
     - bench run ``mbist`` (start during an ALU-saturated phase with
       fragments buffered)
   * - 7
     - ``ret_*_ready`` stays high for some cycles after ``rst_n`` falls, and
       fragments accepted then are lost.
     - medium
     - The specification states the edges E+5 and R+6 and that transfers
       accepted before the reset takes effect are discarded (spec 5.3).
     - bench run ``reset`` (no transfer while in reset, access at R+6)
   * - 8
     - The top's contents (port buffers, skid and launch registers, drop
       muxes, repeaters) come to about 28,000 cells against 18,000.
     - medium
     - Both counts are stated; the first synthesis decides and the tracker
       size is set for the total (spec 4.6, 11).
     - run record of the first synthesis and tracker sizing
   * - 9
     - Top flip-flops sit in the west head, so scan segments cannot be near
       each slice, and the 128 scan nets were not counted in the spine.
     - medium
     - Every slice chain starts with an equal west-head segment and a lockup
       latch; the spine counts the scan nets (spec 12).
     - chain report of the first full pass
   * - 10
     - 70 um of spine gives about 2,110 tracks against 2,300 nets, and
       ``hold_alu`` on repeated M2 takes about 456 ps against 420.
     - medium
     - A 76 um spine, and ``hold_alu`` on M4 and M6 with strong repeaters
       (spec 9.1).
     - top global-route overflow and the ``hold_alu`` paths in flat timing
       (first full pass); placed timing of the top (trial netlist)
   * - 11
     - Rows under 14 um beside a macro get no well tap, so channel cells
       break the 30 um tap rule.
     - medium
     - Channel rows get taps by script or stay free of cells (spec 9.2).
     - placement check of the slice (``signoff run --early``)
   * - 12
     - The macro's pins are on its 28 um long edge with read data at the
       lower end, so short-edge pairs and R0/MY turn the read data away from
       the bank-write register.
     - low
     - Facing pairs turned MX and R180 in the north copy around 10 um
       channels (spec 9.2).
     - slice floorplan check and the macro-read path in placed timing
   * - 13
     - VDD and VSS each on their own 50 um grid make the bump pitch 35 um.
     - medium
     - One 50 um array, VDD and VSS in a checkerboard (spec 10).
     - IR check of the top with bump feed points (first full pass)
   * - 14
     - A half split over two fragments releases the register early; a half
       without active lanes is never sent and the register never released.
     - high
     - Interface rule 1: each half arrives in exactly one fragment, and a
       half without active lanes is sent with mask 0 and counts as written
       (spec 2).
     - bench run ``streams`` (halves with mask 0, halves from two streams)
   * - 15
     - A core reset between MBIST done and the ``tck`` side's copy clears the
       flags while the synchronizer still carries done, so a failing macro
       reads as passing.
     - high
     - The 72 results are held in registers that ``rst_n`` does not reset and
       that load only at the end of a run (spec 5.5).
     - bench run ``mbist_fault`` (core reset swept over the first three
       ``tck`` edges after done, with a planted fault)
   * - 16
     - A buffered load below the mark waits for ever behind ALU results in
       every cycle, since the drain needs a free ALU slot.
     - high
     - A head-wait counter raises the hold after 32 cycles without a read,
       until the head is read (spec 4.3).
     - bench run ``config`` (a load below the mark behind an ALU result in
       every cycle, on every slice)
   * - 17
     - A second MBIST run with ``tck`` stopped lets done fall and rise unseen,
       so the status register never loads.
     - medium
     - A new request waits until the ``tck`` side has seen done low (spec
       5.5).
     - bench run ``mbist`` (two runs in succession, ``tck`` stopped in the
       second)
   * - 18
     - A 10% derate on the macro's typical read time does not cover SS at
       0.63 V; the read path may pass analysis and fail in slow silicon.
     - medium
     - The slow view of the macro scales its delays and checks by the
       SS-to-typical ratio measured on the kit's standard cells, with the 10%
       derate on top (spec 10, flow settings of the slice).
     - slice sign-off timing at SS with the scaled view
       (``runs/2026-12-20-slice-signoff.rst``)

   * - 19
     - An aging limit of 0 is consumed at edge P while heads are aged. An
       off test on the stored limit still reads the old limit at P, and
       every waiting head is then flagged aged, since any age is at least 0,
       so in the cycle after P the oldest head wins where fill should.
     - medium
     - The aged flags and the stored limit both take the limit that the edge
       loads, decoded once, and a limit of 0 clears every aged flag at P
       (spec 3, 5.1).
     - bench run ``aging_off`` (limit 0 written while heads are aged under
       limit 1, and the cycle after P checked)
   * - 20
     - The bench keeps release 1.4's reading. The scoreboard turns a limit of
       0 into 1, and the arbitration check counts a head as aged when its age
       is at least the limit, so at 0 it expects every waiting head to be
       aged. The ``aging`` run writes 0 on bank 1 and would fail on the new
       RTL.
     - medium
     - The model keeps the written limit and holds the aging rule (aged only
       under a limit from 1 to 15), and the arbitration check and its count
       of aged wins use that rule.
     - bench runs ``aging`` (bank 1 at limit 0) and ``aging_off``
   * - 21
     - A packet that writes the limit sits at the fill head in the cycle in
       which scratchpad and hit heads meet at one slice. The documents do not
       say which limit picks the launch of that cycle.
     - low
     - The launch at edge P is picked under the old limit, and the new limit
       decides from the launch at P+1 on (interface 5).
     - bench run ``aging_off`` (every packet at the fill head beside waiting
       heads of the same slice)
   * - 22
     - A core reset in mid-traffic with aging off loads the reset limit 8, so
       aging is on again after every ``rst_n``. A packet of 0 accepted at E
       to E+4 is lost with the reset.
     - medium
     - The reset limit stays 8. A scheduler that keeps aging off must send
       the packet again after each core reset (spec 3, interface 5).
     - bench run ``aging_off`` (core reset at limit 0, aged heads winning
       again after R)
   * - 23
     - A written 0 must read back as 0 wherever the design shows it, but no
       port or TAP register holds the limit. A 0 stored as 1, as in release
       1.4, would show only in arbitration.
     - low
     - None in the RTL. The bench counts the decisions under limit 0 that a
       limit of 1 would make otherwise, and the run fails if it finds none
       (spec 3).
     - bench run ``aging_off``, which fails on release 1.4's RTL
   * - 24
     - The first DR scan after ``trst_n`` rises captures IDCODE without an
       instruction scan, and a tester reads it first. The MBIST document
       still gives 0x04E57001 for that read, and the bench compared the
       value only as a whole.
     - low
     - The documents give each release's value. The bench also checks the
       version field and the register's length of 32 bits (spec 5.4).
     - bench run ``idcode`` (trst_n pulses of one to four ``tck`` cycles, a
       TMS reset and an instruction scan, in mid-traffic)

Findings 1 to 13 come from the first review, 14 to 18 from the second and
19 to 24 from the reading of release 1.5's change of function.
