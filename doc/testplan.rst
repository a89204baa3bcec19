.. ---------------------------------------------------------------------------
.. testplan.rst    test plan of the nemunas_wb testbench
.. ---------------------------------------------------------------------------

====================
Nemunas-WB Test Plan
====================

1 Testbench
===========

The testbench ``nemunas_wb_tb`` checks ``nemunas_wb`` as a black box at the
ports of the interface document (*Nemunas-WB Interface*, section 2). It holds
one instance of the design, ``dut``, with its parameters as written. All
stimulus comes from a seeded generator inside the bench, so a run needs no
input files and writes none, and it runs the same in Verilator and in the project's four-state
simulator (see ``tools/README.rst``).
The bench is started from the project's root.

Its files are listed below, in compile order after the design and the macro
and clock-gate models.

==============================  ================================================
File                            Contents
==============================  ================================================
``model/wb_model.sv``           fragment class and reference model
``tb/wb_report.sv``             error count and messages
``tb/wb_random.sv``             seeded random source
``tb/wb_traffic.sv``            fragment, register and ALU address generator
``tb/wb_scoreboard.sv``         bank-write, release and reset checks
``tb/wb_hold_tracker.sv``       exact occupancy, head-wait and hold of a slice
``tb/wb_arbiter_checker.sv``    router arbitration and aging check
``tb/wb_jtag_driver.sv``        TAP driver and TDO monitor
``tb/nemunas_wb_tb.sv``         top module, drivers, sequences and runs
==============================  ================================================

1.1 Clocks and sampling
-----------------------

``clk`` runs at ``+period_ns`` (1 ns in every run). ``tck`` runs at 20 ns in
the runs that use the TAP and stays low in the others, whose TAP is held in
reset by ``trst_n``. The bench gives ``trst_n`` a falling edge 1 ns after time
0, since a level that is low from the start resets no register from a random
start. The bench samples every output and drives every input at the falling
edge of ``clk``, so a value driven there is sampled at the next rising edge.
Rising edges are numbered from the start of the run, and a cycle count names
edges as the interface document does: the edge that accepts a transfer is
edge 1.

1.2 Plusargs
------------

The bench reads the plusargs listed below. It never overrides a parameter of
the design, so the tracker size of the RTL reaches it as a plusarg.

========================  ========  ============================================
Plusarg                   Default   Use
========================  ========  ============================================
``+test=NAME``            streams   run to execute (section 4)
``+then=NAME``            none      a second run after the first, with the
                                    bench's settings restored in between
``+seed=N``               1         seed of the stimulus
``+tracker_entries=N``    64        ``TRACKER_ENTRIES`` of the RTL, 32 to 96
``+period_ns=T``          1.0       ``clk`` period
``+max_cycles=N``         60000     watchdog, in ``clk`` cycles
``+mbist_fault=PARTS``    none      planted macro fault, read by the macro model
                                    and by the bench for the expected fail bit
``+trace``                off       print every transfer, bank write, release
                                    and tracked hold rise
========================  ========  ============================================

2 Stimulus
==========

Each return stream is driven by a scheduler that presents one fragment at a
time and holds it until it is accepted. Fragments come from a directed queue
of the running sequence or, where a stream is switched on, from the random
generator. The generator opens a register on a bank chosen uniformly, sends
one half and places the other half in a pool, from which any stream may take
it later. The two halves of one register therefore arrive back to back, far
apart or on different streams. About 5% of the halves carry mask 0, and every
extension type is drawn (7 only on the scratchpad and hit streams). Fill may
also carry configuration packets that write random marks (0, 65 to 127 and
legal values) and aging limits.

The schedulers keep to the interface rules as follows.

* Rule 1: each half of a register is sent once, except in the one directed
  case that sends a half twice.
* Rule 2: at most ``min(N, 32)`` registers are open on one bank, counted from
  the creation of the first half until its release, so the random runs are
  legal for every tracker size from 32 to 96. The tracker run goes to N and
  N+1 on purpose. The mark-64 phases of the configuration run keep up to 35
  registers open on one bank, which exceeds the rule only for N = 32. Their
  halves follow each other, so the tracker never holds more than one of them.
* Rule 3: an ALU result never takes the address of a load that is generated
  and not yet written, and a new register never takes an address with an ALU
  result in flight.

The MBIST runs plant faults in the model of the macro, which the design
cannot tell from a real macro. ``+mbist_fault`` plants a stuck-at-1 bit 0 in
one macro for the whole run. The bench can also plant stuck-at-0 and
stuck-at-1 bits in any set of macros at run time, through the package
``fakeregfile_fault_pkg`` in the file of the macro model, and clear them again.
Each macro takes a change at its next clock edge. Faults are planted only while
no stream or ALU traffic runs, so that no load reads a faulty word.

The ALU scheduler of each bank issues results at random (a given percentage),
in every cycle, or in every cycle with single gaps that keep the head-wait
count below 32 on a tracked bank. In every mode it issues no new result in the
cycle after it sees ``hold_alu`` high. A sequence can also place a result at a
given edge, relative to the acceptance of a load, and the reset sequences place
some inside the reset on purpose, since the ALU inputs are ignored there.

3 Reference model and checks
============================

The model predicts, from the stimulus alone, the bank write of every load
(bank, address, mask and the data after extension on all 16 lanes), the
configuration in force (marks after clamping, the aging limit) and, by
replaying the completion tracker of specification section 4.5 in the order of
the observed load writes, every release and the overflow flag of each slice.
The order between streams and between ALU results and loads is left free
where the specification leaves it free. Where the specification fixes a cycle,
the bench checks that cycle exactly.

The checks are listed below. Each error line names its check, and the Spec
column gives sections of the specification (IF: of the interface document).

==============  ====================================================  ============
Check           Rule checked                                          Spec
==============  ====================================================  ============
``alu``         every ALU result is on its bank exactly 3 cycles      4.2
                after it is sampled, with its address, mask and
                data, unless the reset drops it
``load``        every load is written once, in the order of its       2, 4.2, IF 5
                stream on its bank, with its address, mask and
                extended data, and no other write appears
``bypass``      a load accepted into an idle slice (no earlier load   1, 4.2
                of its bank or stream outstanding, no ALU result in
                its slot) is on the bank 5 cycles later, and on a
                tracked bank the bypass decision follows the bypass
                condition at every load
``release``     each completed register is released exactly two       4.5
                cycles after its completing write, with its warp and
                register, and no other release appears
``overflow``    the OVERFLOW register read through the TAP equals     4.5, 5.4
                the model's sticky flags
``hold``        on a tracked bank ``hold_alu`` equals the hold rule   3, 4.3
                rebuilt from occupancy, mark and head-wait at every
                edge, and every hold is low once all buffers are
                empty
``drain``       on a tracked bank no entry is read before it is       4.2, 4.3
                readable, and no free bank slot is left unused while
                the buffer holds an entry
``arbiter``     in the runs without ALU results every slice's launch  5.1
                is the winner of the aging rule, and only heads
                launch
``reset``       ready low, hold high and no bank write or release     5.3
                from E+5 to R+4, every ready high and every hold low
                at R+5, and the first transfer of each stream at R+6
``tap``         IDCODE, also read through Pause-DR, the captured      5.4
                instruction bits 01, the BYPASS and OVERFLOW
                lengths, and TDO 0 outside the shift states and
                while ``trst_n`` is low
``mbist``       MBIST_STATUS reads done 0 while a run is pending and  4.7, 5.5
                then done with exactly the expected fail bits, and
                each run holds every ``hold_alu`` for at least 640
                cycles
``x``           no unknown value on a valid, ready or hold output     IF 2
                after the first reset
``halves``      two halves sent back to back into an idle slice are   IF 5
                written in consecutive cycles
``coverage``    each run reached the cases it exists for              \-
``watchdog``    the run ends within ``+max_cycles``                   \-
``timeout``     every load and release arrives within the drain       \-
                time-out, and each awaited event comes in time
``throughput``  the throughput run reaches 2.4 fragments a cycle      6
==============  ====================================================  ============

3.1 Tracked banks
-----------------

A sequence may ask for a bank to be tracked exactly. Tracking starts when the
bank has no load outstanding, and holds while each load to it is known to
launch one edge after its acceptance: its stream has no earlier item left at
the head, no other stream has a load for the bank, and at least one credit is
surely free even if every credit returned within the last 8 cycles is still on
its way. The tracker then rebuilds the buffer occupancy and the head-wait count
from the bank writes (a load written at acceptance plus 4 was bypassed, any
other load write is a read issued one edge earlier) and checks the bypass
decision, the drain and ``hold_alu`` at every edge. It pauses at a core reset,
during MBIST and where a launch or a configuration edge cannot be known, and
starts again once the bank is empty.

3.2 Arbitration
---------------

In the runs without ALU results no load is buffered, so each launch lies three
edges before its bank write. The arbitration checker rebuilds each stream's
head and its age from the acceptances and launches, takes the aging limit in
force from the configuration packets, and checks the winner of every slice in
every cycle.

4 Runs
======

The runs are listed below with what they cover. Each plusargs entry is one run
of the sign-off bench, and ``+period_ns=1`` is appended to each.

======================================================  ============================================  ==============  ====================
Plusargs                                                Covers                                        Spec            Main checks
======================================================  ============================================  ==============  ====================
``+test=streams``                                       each stream alone, every extension type with  2, 3, 4.2,      load, bypass,
                                                        sign bits set and clear, both halves back to  4.5, 5.1        release, arbiter,
                                                        back and from two streams in one cycle, a                     halves
                                                        half with mask 0, and configuration packets
                                                        among the fragments of all streams
``+test=aging``                                         two and then three sources on one bank, on    3, 5.1          arbiter
                                                        each bank in turn under its own aging limit
                                                        (8, 0, 1, 3, 15, 2, 6, 10), and then three
                                                        sources on two banks with limit 4; 0 acts as
                                                        1 in release 1.4 and turns aging off from
                                                        release 1.5
``+test=alu``                                           mixed traffic with ALU results, and one       4.2, 4.3, IF 5  alu, bypass, drain,
                                                        tracked bank with ALU results placed 1, 2                     hold, load
                                                        and 3 edges after a load's acceptance, so
                                                        that some take its bypass slot
``+test=config``                                        marks 48, 0, 1, 64, 65, 127 and 20, each on   3, 4.3, IF 5    hold, drain, bypass
                                                        its own tracked bank and filled past the
                                                        mark with the hold in the cycle after, a
                                                        mark lowered from 64 to 10 at occupancy 30
                                                        (hold at P+2), and one load below the mark
                                                        in every slice behind an ALU result in every
                                                        cycle (head-wait hold, load still written)
``+test=tracker +tracker_entries=96``                   every slice's tracker filled to exactly N,    4.5, 5.3, 5.4   release, overflow,
                                                        eight passes that free one entry in each                      load, tap
                                                        group of eight and fill the holes again
                                                        (section 4.1), half of it released at
                                                        random and filled again, then every
                                                        register released (no
                                                        overflow), N+1 on banks 2 and 5 (both flags
                                                        read through the TAP, no data lost), one
                                                        half sent twice, and the flag cleared only
                                                        by a core reset, which keeps the instruction
``+test=reset``                                         core reset in mid-traffic with ALU results    5.3, 5.4, IF 5  reset, alu, load,
                                                        inside it and at R+5 and fragments at R+6,                    tap
                                                        TAP reset in mid-traffic with IDCODE in the
                                                        first cycles after it and MBIST_STATUS
                                                        cleared, BYPASS, an unused code, scans
                                                        through the pause states and captures
                                                        without a shift, and a core reset while idle
``+test=mbist``                                         MBIST started in an ALU-saturated phase with  4.7, 5.3, 5.5   mbist, load, alu
                                                        buffers at their marks, a core reset between
                                                        done and the status copy (just after the
                                                        first ``tck`` edge that samples done), the
                                                        status kept through a later core reset, two
                                                        runs in succession with ``tck`` stopped
                                                        during the second, a start repeated during a
                                                        run (one run, its result copied), a core
                                                        reset during a run (run started again), a
                                                        TAP reset during a run (no result), and four
                                                        runs with planted faults in half of the 72
                                                        macros (section 4.2)
``+test=mbist_fault +mbist_fault=u_slice_3,u_sram_d5``  the first part of the MBIST run with a        4.7, 5.4, 5.5   mbist
                                                        stuck-at-1 bit in data macro 5 of slice 3,
                                                        which must read as status bit 33 alone, also
                                                        when a core reset follows the first, second
                                                        or third ``tck`` edge after done
``+test=throughput``                                    three full streams with destinations spread   6               throughput and every
                                                        evenly and ALU results on half of each                        scoreboard check
                                                        bank's cycles, which prints
                                                        ``FIGURE fragments_per_cycle`` over 2,000
                                                        cycles after 400 of warm-up and fails below
                                                        2.4
``+test=workload``                                      the power workload, with three full streams   6, 10           every scoreboard
                                                        and ALU results in every cycle that                           check
                                                        ``hold_alu`` allows, for 3,000 cycles (3 us)
``+test=random +seed=7``                                six phases of random stream and ALU rates,    all             every scoreboard
                                                        random configuration packets and a core                       check
                                                        reset
``+test=aging_off +then=idcode`` (release 1.5)          three streams on one bank, limit 8, then 1,   3, 5.1, 5.3,    arbiter, tap, every
                                                        then 0 written in mid-traffic over aged       5.4, IF 5       scoreboard check
                                                        heads, 3 and 0 again, and a core reset at
                                                        limit 0 after which aged heads win again;
                                                        then IDCODE in mid-traffic in the first DR
                                                        scan after ``trst_n`` pulses of one to four
                                                        ``tck`` cycles and after a TMS reset, and
                                                        after an instruction scan, with its version
                                                        field and length of 32 bits
======================================================  ============================================  ==============  ====================

The tracker run must name the RTL's ``TRACKER_ENTRIES``. Every other run is
legal for any size from 32 to 96. Sign-off takes twelve runs at most, so the
two runs of release 1.5 share one entry. The project's own runs of the
patched copy (``make eco-bench``) also run ``+test=aging_off`` and
``+test=idcode`` alone.

4.1 Tracker holes
-----------------

The tracker's RTL finds its lowest free entry in groups of eight: a group is
chosen first and then an entry inside it. A fault in the group choice can add
a second free entry in a higher group to an allocation. Both entries then hold
the same key and are freed by the same release, so only the number of free
entries shows the fault. A fill from empty exposes it at the first entry of a
group only.

After the first fill to N, the tracker run therefore makes eight passes on
every bank. Pass p releases the register in entry 8g + (g + p) mod 8 of every
group g and then opens as many new registers, which fill the holes from the
lowest one up. At the first of these allocations every hole above group 0
lies over taken entries of its own group while group 0 has a free entry, and
over the eight passes every entry above group 0 is such a hole once. The
tracker must be exactly full after each pass, with no overflow flag. An entry
taken twice leaves the last new register without an entry, which the OVERFLOW
read and a missing release report. The bench finds the register in each entry
from the model, which allocates the lowest free entry as the specification
requires.

4.2 Planted MBIST faults
------------------------

After its other checks the MBIST run stops all traffic and starts four more
runs, each with one planted bit in every macro of one half of a checkerboard
over slice s and macro m (data macros 0 to 7, tag macro 8). The four runs are
listed below.

=====  ==============  ========  ===========================
Run    Macros          Stuck at  Bit
=====  ==============  ========  ===========================
1      s + m even      0         (7s + 13m) mod 64
2      s + m odd       0         (7s + 13m + 31) mod 64
3      s + m even      1         (7s + 13m) mod 64
4      s + m odd       1         (7s + 13m + 31) mod 64
=====  ==============  ========  ===========================

MBIST_STATUS must read done with a fail flag for exactly the planted macros.
A stuck-at-0 bit fails only the reads of all ones and a stuck-at-1 bit only
those of all zeros, so each engine's compare of each macro is seen to fail
once on each background, and each flag is seen clear in two runs in which its
neighbours fail. The ``+mbist_fault`` run reaches one macro of one slice only
and cannot do this.

5 Readings of the specification
===============================

Where the specification leaves a detail open, the bench takes the reading
listed below.

======================================  ====================================================
Detail                                  Reading taken
======================================  ====================================================
Age of a head                           0 in the first cycle at the head, one more for each
                                        cycle it waits there
Consumption of a configuration packet   at the first edge after it reaches the fill head,
                                        without arbitration or credit
Hold after a lowered mark               at P+2, as the interface document states, so the
                                        slice's hold register uses a registered copy of the
                                        mark
Head-wait hold                          the count starts in the cycle after the entry's
                                        write edge, so a lone entry written at edge w raises
                                        the hold at w+33
Drain                                   a read is issued in every cycle in which the first
                                        ALU register is empty and the buffer holds an entry
Transfers around the reset edge E       a transfer at E+5 (ready is still high in the cycle
                                        before) is lost like those at E to E+4, and a
                                        fragment accepted at E may reach the bank at E+4
                                        before the reset acts
Credit return                           within 8 cycles of the read or bypass, which only
                                        decides when a bank is tracked exactly
Captured instruction                    bits 1..0 read 01, as IEEE 1149.1 requires
======================================  ====================================================

6 Check validation
==================

Each check was seen to fail on a bad input. Faults at the ports were made by a
wrapper around a renamed copy of the top level, faults inside the slice by
changed copies of its RTL, and expectation faults by scratch copies of the
model and the bench. All copies stood outside the repository. The faults and
the checks that reported them are listed below.

==============  ========================================================  ============  ========================
Check           Fault                                                     Run           Reported by
==============  ========================================================  ============  ========================
``alu``         ALU inputs registered once more at the ports              alu           alu, load
``alu``         ALU result expected one edge later in the bench           alu           alu, load
``load``        one bank-data bit inverted every 97 cycles                random        load, alu
``load``        one bank-mask bit inverted every 89 cycles                workload      load, alu
``load``        ``bank_valid[6]`` raised in idle cycles                   streams       load
``load``        model extends signed bytes with zeros                     streams       load
``load``        model expects each stream's loads in reverse order        streams       load, arbiter, release
``bypass``      slice RTL that never bypasses                             streams       bypass, arbiter
``bypass``      tracker's bypass condition without the read term          alu           bypass
``bypass``      tracker's bypass condition with the ALU term one edge     alu           bypass
                off
``release``     one ``rel_warp`` bit inverted every 53 cycles             workload      release
``release``     every other release of bank 0 dropped                     streams       release
``release``     model releases on a half sent twice                       tracker       release
``release``     release expected three cycles after the write             streams       release
``overflow``    model never sets the flag                                 tracker       overflow
``overflow``    TDO inverted half of the time                             tracker       overflow, tap
``overflow``    slice 6's tracker also takes entry 44 when a lower        tracker       overflow, release
                group has a free entry
``hold``        ``hold_alu[5]`` inverted every 7 cycles                   config        hold, reset
``hold``        head-wait limit 31 in the tracker                         config        hold, coverage
``hold``        marks 65 to 127 left unclamped in the model               config        hold, coverage
``hold``        mark 0 clamped to 2 in the model                          config        hold
``hold``        new mark taken one edge early                             config        hold, coverage
``hold``        occupancy compared with ``>`` instead of ``>=``           config        hold, coverage
``hold``        holds expected high once every buffer is empty            random        hold
``drain``       free slot taken from the ALU one edge off                 config        drain
``arbiter``     ties given to scratchpad before fill                      aging         arbiter
``arbiter``     heads aged only above the limit                           aging         arbiter
``arbiter``     the smaller age winning among aged heads                  aging         arbiter
``reset``       ``rst_n`` registered once more into the core              reset         reset, alu, load,
                                                                                        release
``reset``       ``ret_hit_ready`` forced high while ``rst_n`` is low      reset         reset, load, release
``reset``       reset window expected from E+4                            reset         reset, load
``reset``       ready and hold expected at R+4                            reset         reset
``reset``       ALU result sampled at E+3 expected on the bank            reset         alu
``reset``       first transfer expected at R+7                            reset         reset
``tap``         TDO high outside the shift states                         reset         tap
``tap``         IDCODE expected as 0x04E57003                             reset         tap
``tap``         captured instruction bits expected as 10                  tracker       tap
``tap``         OVERFLOW expected 7 bits long                             tracker       tap
``tap``         BYPASS expected to capture 1                              reset         tap
``mbist``       fail bit expected one place lower                         mbist_fault   mbist
``mbist``       planted fault not expected                                mbist_fault   mbist
``mbist``       TAP reset during a run left out                           mbist         mbist
``mbist``       run looked for only after ``tck`` restarts                mbist         mbist
``mbist``       compare of slice 6's engine never valid                   mbist         mbist
``mbist``       all-ones compare of macro 7 in slice 0 never failing      mbist         mbist
``x``           ``rel_valid[1]`` driven unknown every 500 cycles, in      streams       x
                the four-state simulator
``halves``      halves expected two cycles apart                          streams       halves
``watchdog``    ``+max_cycles=300``                                       streams       watchdog
``timeout``     every write of bank 2 dropped after 300 cycles            streams       timeout, arbiter,
                                                                                        bypass, release
``throughput``  pass mark raised to 2.7                                   throughput    throughput
``arbiter``     release 1.4's router, where a limit of 0 acts as 1        aging_off     arbiter
``arbiter``     aging off tested on the stored limit, not on the one      aging_off     arbiter
                that the edge loads
``arbiter``     reset aging limit 0                                       aging_off     arbiter
``arbiter``     release 1.4's bench against release 1.5's router          aging         arbiter
``tap``         release 1.4's IDCODE, 0x04E57001                          idcode        tap
==============  ========================================================  ============  ========================

7 Results
=========

The runs on the RTL at commit 229c31a are listed below. Verilator built the
bench as the sign-off does (``--x-initial unique``, ``-O1``), and its time is
the CPU time that Verilator reports. The four-state simulator ran each run on
one thread, and the column headed Other gives its wall time, compilation
included. The machine was shared with layout runs, so the times of the
unchanged runs are up to twice those measured before on a quieter machine.

======================================================  ======  =========  ======  ======
Run                                                     Edges   Verilator  Other   Result
======================================================  ======  =========  ======  ======
``+test=streams``                                       1,149   0.11 s     1.07 s  pass
``+test=aging``                                         2,233   0.23 s     0.87 s  pass
``+test=alu``                                           1,372   0.13 s     1.26 s  pass
``+test=config``                                        1,105   0.09 s     0.84 s  pass
``+test=tracker +tracker_entries=96``                   7,130   0.58 s     1.25 s  pass
``+test=reset``                                         9,298   0.96 s     2.18 s  pass
``+test=mbist``                                         40,183  3.32 s     4.30 s  pass
``+test=mbist_fault +mbist_fault=u_slice_3,u_sram_d5``  13,318  1.28 s     3.41 s  pass
``+test=throughput``                                    2,458   0.28 s     1.41 s  pass
``+test=workload``                                      3,088   0.37 s     1.38 s  pass
``+test=random +seed=7``                                1,575   0.18 s     1.81 s  pass
======================================================  ======  =========  ======  ======

The eleven runs take 7.5 s of CPU time together in Verilator. The throughput
run prints ``FIGURE fragments_per_cycle 2.636``, and seeds 1 to 25 of it gave
2.578 to 2.651. The tracker, MBIST and MBIST fault runs also passed with seeds
2 to 5, from three random starts (``+verilator+rand+reset+2``) and from all
ones (``+1``). The other eight runs did not change. Before the tracker holes
and the planted faults were added, every run passed with other seeds and from
the same starts, and the runs reached 98.8% of the RTL's lines and 97.9% of
its branches. The branches left were the scan-enable paths of the TAP, the
test clock select and an unreachable state of MBIST control. The coverage
check was not run again.

7.1 Mutants
-----------

The sign-off's mutant check was run alone on each level at commit 229c31a.
Its figures are listed below beside those of the previous runs.

======  ====================================  =======  ========  ========
Level   Run folder                            Commit   All       Control
======  ====================================  =======  ========  ========
slice   ``build/signoff/wb_slice``            earlier  29 of 30  20 of 20
slice   ``build/signoff/mut_faults_slice``    229c31a  30 of 30  20 of 20
top     ``build/signoff/nemunas_wb``          earlier  28 of 30  20 of 20
top     ``build/signoff/mut_faults_top``      229c31a  30 of 30  20 of 20
======  ====================================  =======  ========  ========

The three survivors of the previous runs are listed below with the run that
now catches each. None of them is equivalent.

=====  =======================================================  ==========
Level  Mutant                                                   Caught by
=====  =======================================================  ==========
top    ``wb_tracker.sv`` line 117: ``group_first[5]`` stuck at  tracker
       1 in the pick of entry 44 of slice 6
top    ``wb_mbist_engine.sv`` line 108: ``compare_valid`` of    mbist
       slice 6 held at 0
slice  ``wb_mbist_engine.sv`` line 124: the AND reduction of    mbist
       macro 7 of slice 0 stuck at 1, so a read of all ones
       never fails
=====  =======================================================  ==========

The tracker mutant also allocates entry 44 when entries 40 to 43 are taken,
44 is free and a lower group has a free entry. The duplicate holds the same
key and leaves at the same release, so it shows only as one entry fewer, and
neither the fill from empty nor the random releases made that state. The two
MBIST mutants change MBIST_STATUS only when a macro returns a wrong bit. The
only fault planted before was the stuck-at-1 bit of ``+mbist_fault``, in
slice 3, which no compare of slice 6 reads and which fails only reads of all
zeros.

Each mutant was also rebuilt in a scratch copy of the RTL, where it sits
behind a parameter that only its own slice sets. All eleven runs pass on the
RTL. On the copies, the tracker run fails with OVERFLOW reading ``01000000``
and a missing release on bank 6, and the MBIST run fails in its planted-fault
runs with the fail flags of slice 6, or with the flag of macro 7 in slice 0.
The four-state simulator gave the same failures in those runs. A further copy
took the same stuck-at-1 at one entry chosen by a plusarg. The tracker run
failed for each of entries 8 to 95 and passed for entries 0 to 7, where the
mutant is equivalent because no group lies below group 0.
