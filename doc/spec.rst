.. ---------------------------------------------------------------------------
.. spec.rst    specification of the writeback stage
.. ---------------------------------------------------------------------------

======================================
Nemunas-WB Load-Return Writeback Stage
======================================

1 Design
========

Nemunas-WB is the load-return writeback stage and register-bank arbiter of
one GPU streaming multiprocessor (SM). Load fragments arrive on three return
streams (scratchpad, L1 hit and L1 fill). The top level, ``nemunas_wb``, steers
each fragment to the slice that owns its destination bank. Each of eight
identical slices, ``wb_slice``, extends sub-word loads, stages fragments in a
64-entry buffer, writes them into its register bank in cycles that ALU results
leave free, and returns a release to the sub-core scheduler when both halves of
a destination register are written. The block carries its own production test:
full scan, an IEEE 1149.1 TAP and at-speed March C- MBIST of its 72 macros.

The block is built in ASAP7 at 1.0 GHz and signed off at SS (0.63 V, 100 C)
and FF in five modes. The ports and registers seen from outside are defined in
the interface document (*Nemunas-WB Interface*), which also gives the outcome
wherever two requests meet on one resource.

The main figures are listed below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock                     ``clk``, 1.0 ns (10 ns in scan shift)
Test clock                     ``tck``, 20 ns, asynchronous to ``clk``
Slices                         8, one a register bank
Macros                         72 ``fakeregfile_64x64`` (9 a slice)
Completion-tracker entries     96 a slice (``TRACKER_ENTRIES``, section 4.6)
Sustained throughput           at least 2.4 fragments a cycle (section 6)
ALU result latency             3 cycles, fixed
Bypassed load latency          5 cycles, without contention
Scan chains                    136 (16 a slice, 8 in the top)
=============================  ==========================================

2 Fragments and banks
=====================

A fragment carries one half of one warp register, 16 lanes of 32 bits. Its
fields are listed below.

=======  ====  =============================================================
Field    Bits  Meaning
=======  ====  =============================================================
data     512   lane i in bits 32i+31..32i, sub-word loads right-aligned
mask     16    lanes written
warp     6     64 warps; the sub-core is warp[1:0]
reg      8     destination register
half     1     0 for threads 0 to 15, 1 for threads 16 to 31
ext      3     extension type (table below)
=======  ====  =============================================================

The extension types are listed below. Extension acts on every lane, masked or
not; the mask only selects the lanes written.

====  =========================  ===========================================
ext   Name                       Lane result
====  =========================  ===========================================
0     word                       bits 31..0 unchanged
1     signed byte                bits 7..0 sign-extended
2     unsigned byte              bits 7..0 zero-extended
3     signed half-word           bits 15..0 sign-extended
4     unsigned half-word         bits 15..0 zero-extended
5, 6  reserved                   unchanged, as a word
7     configuration (fill only)  on scratchpad and hit: unchanged, as a word
====  =========================  ===========================================

The bank of a fragment is b = {warp[1:0], reg[0]}. Sub-core s owns banks 2s
and 2s+1, and slice b owns bank b. The bank address is {warp[5:2], reg[7:1],
half}, 12 bits. The register key of the completion tracker is the bank address
without its half bit, 11 bits.

Interface rule 1 (halves). Each half of a destination register arrives in
exactly one fragment, with all its active lanes merged. A half without active
lanes is still sent, with mask 0. It is written to the bank with mask 0 and
counts as written.

Interface rule 2 (outstanding registers). The sub-core schedulers never have
more than ``TRACKER_ENTRIES`` registers outstanding on one bank. A register is
outstanding from the first of its halves entering the block until its release.

Interface rule 3 (ordering). A scheduler never has an ALU result and a load
outstanding to the same bank address. The order of their bank writes is free.

3 Configuration
===============

A fragment with ext = 7 on the fill stream is a configuration packet. It is
consumed by the router, takes no credit, never reaches a slice and writes no
bank. Its fields are listed below; a set mask bit selects each field that is
written, and fields with a clear mask bit keep their value.

===========  =====================  ==================  ===============
Mask bit     Lane and bits          Field               Reset value
===========  =====================  ==================  ===============
i (0 to 7)   lane i, bits 6..0      high-water mark of  48
                                    slice i
8            lane 8, bits 3..0      aging limit         8
9 to 15      lanes 9 to 15          ignored             none
===========  =====================  ==================  ===============

A mark is legal from 1 to 64. The router clamps a written value of 0 to 1 and
a value from 65 to 127 to 64. In release 1.4 an aging limit of 0 acts as 1.
From release 1.5 a limit of 0 is stored as 0 and turns aging off (section
5.1), and limits from 1 to 15 act as in release 1.4. No port or TAP register
shows the aging limit, and a core reset sets it to 8 again. The packet is
consumed at the edge at which it leaves the head of the fill stream's skid
buffer (edge P). The new values are in the router's configuration registers
from edge P and in each slice's mark register from edge P+1, so the slice's
hold register uses its new mark from edge P+2.
Fragments of the scratchpad and hit streams may pass a configuration packet;
the order between them is free.

4 Slice
=======

4.1 Units
---------

The slice units are listed below, in data-flow order.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Ingress register       captures ``in_*`` at the spine edge
Extender               extends each lane by ext into the staging register
Staging buffer         64-entry FIFO in eight data macros (macro m holds lanes
                       2m and 2m+1) and one tag macro (mask, address)
Drain and bypass       reads the head into free bank slots; bypasses the buffer
                       when it is empty
ALU pipeline           two registers from ``alu_*`` to the bank-write mux
Bank write             priority mux (ALU, buffer read, bypass) and the
                       bank-write register at the outer edge
Occupancy and hold     buffer occupancy against the mark; ``hold_alu`` register
Completion tracker     ``TRACKER_ENTRIES`` entries of key and two half flags;
                       release register; sticky overflow flag
MBIST engine           March C- on the nine macros in parallel, one fail flag
                       a macro
=====================  ======================================================

4.2 Pipeline
------------

A load fragment that finds its slice idle is on the bank port five cycles after
it is on the top's input. The registers that it passes are listed below, with
the edge that loads each; edge 1 is the edge at which the top accepts it.

====  ====================  ================================================
Edge  Register              Work in the cycle before the edge
====  ====================  ================================================
1     ingress skid (top)    input port to register
2     launch (top)          arbitration over the three heads
3     slice ingress         spine run and drop mux
4     staging               extension
5     bank write            bypass through the bank-write mux
====  ====================  ================================================

An ALU result sampled at edge 1 is in the first ALU register from edge 1, in
the second from edge 2, and in the bank-write register from edge 3. It always
takes the bank port. In every cycle in which the first ALU register is empty
and the buffer holds an entry, the drain issues a buffer read. The macros capture the read address at the next
edge, and the bank-write register takes the read data at the edge after that.
A bank-write slot is therefore known to be free two cycles ahead.

The bank-write register loads, in priority order:

1. the second ALU register, if valid;
2. the read data of a buffer read issued two edges before;
3. the staging register by bypass, if the bypass condition holds.

The bypass condition is: staging valid, second ALU register empty, buffer
empty, and no read issued in the previous cycle. Otherwise a valid staging
entry is written into the buffer at the tail. Buffer order is first in, first
out, and a bypass never overtakes a buffered fragment.

A buffer write at edge t makes the entry readable by a read issued in the cycle
after t. A read and a write never address one word at one edge.

4.3 Occupancy and hold
----------------------

Occupancy is the number of buffer entries written and not yet read. It is
updated at the edge of each write (+1) and each read issue (-1). The head-wait
counter counts cycles in which the buffer holds an entry and no read is issued;
it clears on a read issue or an empty buffer and saturates at 63.

The hold register is loaded at every edge with

    hold = in reset, or mbist_hold, or occupancy >= mark, or head-wait >= 32

from the registered occupancy, mark and counter. ``hold_alu`` is the hold
register's output with no logic after it, so the hold rises in the cycle after
occupancy reaches the mark. The head-wait term bounds how long a buffered load
can wait behind ALU results below the mark: after 32 cycles without a read,
the hold stays high until the head is read. While ``hold_alu`` is high the
scheduler stops issuing ALU results; results already issued are still written.

4.4 Credits
-----------

A slice returns one credit on ``in_credit`` (a one-cycle pulse from a register)
for each fragment that leaves its buffer by a read issue or bypasses it. The
router holds 64 credits a slice and launches a fragment to a slice only while
it holds a credit for it, so the buffer never overflows and the slice never
stalls its ingress. ``in_credit`` is high in the cycle after the edge at which
the macros take a read address, or at which the bank-write register takes a
bypassed fragment. The router can launch against that credit from the third
edge after the edge that loads ``in_credit``.

4.5 Completion tracker
----------------------

Every load bank write (buffer read or bypass, not an ALU result) is presented to
the tracker one stage after the bank-write register, with its key and half. In
one cycle the tracker looks the key up among its valid entries and updates them:

=======================  ===================================================
Case                     Action
=======================  ===================================================
Key found, other half    release the register, free the entry
set
Key found, same half     no change (a half sent twice breaks rule 1)
set
Key not found, entry     allocate the lowest free entry with this half set
free
Key not found, no entry  set the sticky overflow flag; no release is issued
free                     for this register; the data is written as usual
=======================  ===================================================

The update is complete in one cycle, so the two halves of one register in
consecutive cycles are both seen. The release register (``rel_valid``,
``rel_warp``, ``rel_reg``) is loaded at the edge after the bank-write register
that completed the register; the top's release register adds one more cycle. A
release therefore appears on the top's ``rel_*`` ports two cycles after the
completing write appears on ``bank_*``. A full tracker never stalls the drain.
The overflow flag is cleared only by the core reset.

4.6 Tracker size
----------------

``TRACKER_ENTRIES`` is a parameter of ``wb_slice`` from 32 to 96, 64 planned.
It is set after the first synthesis so that eight slices and the top come
nearest 194,000 placed cells. The first synthesis gave 10,167 cells at 64
entries and 11,977 at 96, about 57 cells an entry, so even the largest
accepted size leaves the total well below 194,000. The size is therefore 96,
the top of the accepted range, which also gives the schedulers the most
outstanding registers a bank. The figures are in the run record of the
tracker sizing.

4.7 MBIST engine
----------------

While ``mbist_en`` is high, the engine owns the read and write ports of all
nine macros. A pulse on ``mbist_start`` runs March C- on all nine macros at
once, with data backgrounds of all zeros and all ones:

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Each read is compared with its expected word when its data is out, and a
mismatch sets that macro's sticky fail flag. ``mbist_done`` rises when the last
compare is done and stays high with ``mbist_fail[8:0]`` until ``mbist_en``
falls or a new start, which clears done and the flags. The run takes 640
cycles of operations and a few of pipeline. The buffer's pointers are not
touched, so the buffer must be empty at the start; MBIST control ensures this.

5 Top
=====

5.1 Router
----------

Each stream enters a two-entry skid buffer whose ready is a register. The bank
of the head is decoded from warp[1:0] and reg[0]. One arbiter a slice chooses
among the heads that target it, and the winner is registered into that
stream's launch register with a one-hot slice grant. Each stream has one spine
bus, so at most three fragments are launched in one cycle, to three different
slices. At each slice column a 3:1 drop mux selects the bus that its grant
names onto the slice's ``in_*`` pins.

The arbitration rule is:

1. A head takes part only if its slice has a credit and MBIST is not
   quiescing the router.
2. Each head has an age, the cycles it has waited at the head of its skid
   buffer, saturating at 15. A head is aged when its age is at least the aging
   limit. A head's age is 0 in its first cycle at the head of its skid buffer
   and rises by one at each edge at which it stays there.
3. Aged heads win over heads that are not aged. Among aged heads the larger age
   wins.
4. Remaining ties go to fill, then hit, then scratchpad.

From release 1.5 no head is aged while the aging limit is 0, so heads that
meet at one slice go by rule 4 alone. In release 1.4 a limit of 0 acts as 1.
A limit written by a packet consumed at edge P decides the launches from edge
P+1 on, and the launch at edge P is picked under the limit before it.

A configuration packet at the fill head is consumed without arbitration.
While MBIST quiesces the router, a packet at the fill head waits there too.

5.2 Release and hold
--------------------

The release registers stand in the east column, one set a bank. ``hold_alu[b]``
is wired straight from slice b's hold register to its port.

5.3 Reset
---------

``rst_n`` resets the ``clk`` domain. It passes a two-stage synchronizer and a
two-stage pipeline in ``wb_reset_sync`` and then one local register in each
unit (router, MBIST control, release registers, each slice). Every ``clk``
register but the MBIST result registers and the synchronizers resets
synchronously from its unit's local register. Let E be the first ``clk`` edge
that samples ``rst_n`` low, and R the first that samples it high again. The
cycle counts are listed below.

=======================================  ===================================
Event                                    Edge
=======================================  ===================================
transfers may still be accepted; one     E to E+4
that has not reached the bank port by
E+4 is discarded by the reset
every ``ret_*_ready`` low at each edge   E+5 to R+5
from E+5 to R+5 (its register falls at
E+4)
logic in reset: ``hold_alu`` high, no    from E+5 until R+5
bank write, release or credit, ALU
inputs ignored
first ALU result sampled                 R+5
``ret_*_ready`` first high               after R+5
first fragment accepted                  R+6
=======================================  ===================================

Apart from ``ret_*_ready``, each item names the edge that loads the register
or samples the input.

``rst_n`` must stay low for at least 6 cycles. The core reset leaves the TAP,
its instruction, the MBIST status register and the MBIST results untouched. A
run in progress is abandoned (section 5.5).

``trst_n`` resets the TAP controller, its instruction register and every
``tck`` register asynchronously, with ``tck`` stopped or running. It does not
touch the ``clk`` domain, and functional traffic goes on. While ``test_mode``
is high, ``trst_n`` is held inactive inside the block. ``trst_n`` must be low
at every power-up, in every mode (for example from the chip's power-on reset),
because the MBIST request and status register are reset by ``trst_n`` alone.

5.4 TAP
-------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. The
block has no pads and therefore no boundary-scan register; EXTEST and
SAMPLE/PRELOAD are not implemented. TDO changes on the falling edge of
``tck``. The instructions are listed below.

=========  ===============  ====  ==========================================
Code       Name             DR    Function
=========  ===============  ====  ==========================================
0001       IDCODE           32    0x14E57001 from release 1.5, 0x04E57001
                                  in release 1.4 (reset instruction)
1000       MBIST_START      1     Update-DR with 1 requests a run
1001       MBIST_STATUS     73    Capture-DR loads the status register
1010       OVERFLOW         8     Capture-DR loads the overflow flags
1111       BYPASS           1
others     BYPASS           1
=========  ===============  ====  ==========================================

The IDCODE's manufacturer field (bits 11 to 1) is 0 as a placeholder for chip
integration. Its version field (bits 31 to 28) is 1 from release 1.5 and 0 in
release 1.4. The status register holds done in bit 0 and the fail flag of
slice s, macro m in bit 1 + 9s + m (macros 0 to 7 hold data, 8 the tags). Its
bits shift out least significant first.

5.5 MBIST control
-----------------

An Update-DR of MBIST_START with 1 clears the status register and sets a start
request. If the synchronized done from the previous run is still high, the
request waits until the ``tck`` side has seen done low, so a run's done is
never missed with ``tck`` stopped or slow. The request is synchronized into
``clk``, where MBIST control:

1. quiesces the router, which stops launching, and raises ``mbist_hold`` to
   every slice so that their buffers drain behind ALU results;
2. waits until every slice's credits are back to 64;
3. raises ``mbist_en``, pulses ``mbist_start`` and waits for every slice's
   ``mbist_done``;
4. loads the 72 fail flags into result registers that ``rst_n`` does not reset
   and that load only at the end of a run, raises done, and drops
   ``mbist_en``, ``mbist_hold`` and the quiesce. Functional traffic resumes with
   empty buffers.

Done stays high while the request is high. When the ``tck`` side sees the
synchronized done rise, it copies done and the 72 results into the status
register and clears the request; done then falls. A core reset during a run
abandons it; if the request is still high after the reset, the run starts
again, and the status register receives the results of a finished run only.
A core reset between done and the ``tck`` side's copy gives either the true
result or a later one, never cleared flags. ``trst_n`` clears the request and
the status register.

The overflow flags of the eight slices reach the ``tck`` domain through
two-stage synchronizers.

6 Throughput
============

With destinations spread evenly over the banks, three full streams and ALU
results on half of each bank's cycles, the block must sustain at least 2.4
fragments a cycle. Spread evenly: each register's bank is equally likely,
whatever its stream, and its two halves may come on any streams at any times.
Each slice then receives about 0.3 fragments a cycle and can drain up to 0.5.
The loss comes from head-of-line blocking in the router: a head that loses
arbitration holds its stream. The testbench's throughput run measures the
figure and prints it as ``FIGURE fragments_per_cycle``.

7 Clocks and modes
==================

The clocks are listed below. Uncertainty is 30 ps for setup and 8 ps for hold,
with 5% derates early and late on cells and nets.

=======  ======  =====================  ===================================
Clock    Port    Period                 Notes
=======  ======  =====================  ===================================
clk      clk     1.0 ns (10 ns shift)   core clock
tck      tck     20 ns                  asynchronous to clk
=======  ======  =====================  ===================================

The macro has a typical timing view only, and 0.63 V at SS slows it by far
more than the usual 10% derate. Its slow and fast views for timing are
therefore the typical view with delays and checks scaled by the SS-to-TT and
FF-to-TT ratios measured on the kit's standard cells, and the 10% derate is
kept on top.

While ``test_mode`` is high, a test clock mux clocks the ``tck`` domain from
``clk``. Crossings between ``clk`` and ``tck`` use two-stage synchronizers, or
carry data that a synchronized flag qualifies.

The modes are listed below. The slice has the first four.

=========  ======  ========================================  ==================
Mode       clk     Case analysis                             Times
=========  ======  ========================================  ==================
func       1.0 ns  test_mode 0, scan_en 0, mbist_en 0        mission paths
mbist      1.0 ns  test_mode 0, scan_en 0, mbist_en 1        engines, macros
shift      10 ns   test_mode 1, scan_en 1                    chains, shift hold
capture    1.0 ns  test_mode 1, scan_en 0                    at-speed capture
tap        1.0 ns  test_mode 0, scan_en 0, mbist_en 0        tck domain, TAP
=========  ======  ========================================  ==================

8 Port budgets
==============

8.1 Top
-------

The top's budgets, from the requirements, are listed below. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.

===========================  ======  ====================================
Ports                        Edge    Budget
===========================  ======  ====================================
``ret_*`` (with ready)       west    450 ps input, 450 ps output
``alu_*``                    N, S    500 ps input
``bank_*``                   N, S    400 ps output
``rel_*``, ``hold_alu``      east    550 ps output
``tms``, ``tdi``, ``tdo``    east    5 ns input and output (``tck``)
``scan_*``                   W, E    30% of the period
===========================  ======  ====================================

In shift and capture the test clock mux runs the TAP on ``clk``, so its ports
are timed against ``clk`` there, with the same budgets.

8.2 Slice
---------

The slice's budgets are derived from the top's floorplan for its worst copy.
A repeated wire on M4 or M6 is taken as 0.75 ps a micrometre at SS, and a port
buffer as 25 ps. The budgets are listed below, as delays outside the slice.

=================  ======  =======  ===========================================
Ports              Dir     Delay    Derivation
=================  ======  =======  ===========================================
``in_*``           in      600 ps   launch clock-to-output 60, spine to the east
                                    column's far lane 570 um (430), drop mux 40,
                                    margin 70
``alu_*``          in      550 ps   top budget 500, port buffer 25, strip 25
``bank_*``         out     450 ps   top budget 400, port buffer 25, strip 25
``rel_*``          out     600 ps   west column to the east release registers,
                                    about 480 um (360), setup and margin 240
``in_credit``      out     600 ps   east column to the west head, as above
``hold_alu``       out     880 ps   top budget 550, west column to the east
                                    port, about 430 um (330); the hold register
                                    keeps 90 ps for clock-to-output and its pin
``cfg_hwm``        in      600 ps   router register to the east column
``mbist_*``        in/out  600 ps   east column to the west column
``rst_n``          in      500 ps   reset pipeline at the spine centre
``scan_*``         in/out  30%      as at the top
=================  ======  =======  ===========================================

The clock latency of the slice is taken into the top's tree, so these delays
count from the mean clock arrival at the slice's registers.

Every input holds against data at the mean arrival, except ``alu_*``, which
holds against data 30 ps ahead of it. At the top these inputs come straight
from ports whose hold counts from the mean arrival, under a 5% derate on some
450 ps of clock tree at SS, and the port strips have no room for hold cells.
The slice pads them instead.

In the top's flow, the inputs into the west head (``ret_*``, ``scan_in*``)
keep 6 ps more hold than their budget. Flat timing counts the budgets from
the mean arrival of every register, the slices' too, and that mean lies
earlier than the top's own, so flat timing missed hold on scan inputs by up
to 4 ps where the top's own timing met it.

9 Floorplan
===========

9.1 Top
-------

The die holds two rows of four slices about a central spine, with the router's
west head and the east column at its ends. The north row holds slices 0 to 3
from west to east; the south row holds 4 to 7, mirrored about the x axis (MX),
so that lane order runs west to east in both rows. The first dimensions are
listed below; section 11 gives those in force.

=========================  =================  ===============================
Item                       Size               Reason
=========================  =================  ===============================
Slice                      about 135 x 67.5   2:1 at 56% starting utilization
Spine                      76 um              about 2,300 east-west nets
West head                  30 um              skid, launch, 1,790 pins
East column                12 um              release, TAP, MBIST control
Channels between slices    4 um               at most 10 um
Port strips                2.7 um             one buffer a bank or ALU port
=========================  =================  ===============================

Return streams, ``scan_in``, ``scan_en``, ``test_mode``, ``clk`` and ``rst_n``
are on the west edge. Releases, ``hold_alu``, the TAP and ``scan_out`` are on
the east edge. ALU and bank ports of slices 0 to 3 are on the north edge and
of slices 4 to 7 on the south edge, each over its slice in lane order. Slices
route on M1 to M6 and the top on M1 to M7; M8 and M9 carry power only. The
``hold_alu`` nets are routed on M4 and M6 with strong repeaters. The two
outer rows of each port strip hold no cells, because the ports' pins keep the
supply straps off their rail.

9.2 Slice
---------

In the north copy, the nine macros stand in one row across the middle, 28 um
tall, with the tag macro in the centre and data macro m under lanes 2m and
2m+1. Their pins are on their 28 um west edge, read data at its lower end, so
they stand in facing pairs turned MX and R180 around pin channels of about
10 um; the read data faces the bank-write band (north) and the write data the
staging band (south). The north band holds the ALU pipeline and the
bank-write register next to the bank and ALU pins on the outer (north) edge.
The south band holds the ingress and staging registers, the tracker, the drain
control and the MBIST engine next to the spine edge, which carries ``in_*``,
``in_credit``, ``rel_*``, ``hold_alu``, ``cfg_hwm``, ``mbist_*``, ``rst_n``
and the scan ports. Channel rows get well taps by script or stay free of cells.

10 Power grid
=============

10.1 Supply and budget
----------------------

Bumps lie in one array at 50 um pitch over the die, VDD and VSS in a
checkerboard, so each rail's bumps are 70.7 um apart diagonally. Static IR
drop must stay within 3% per rail at 1.25 times the heaviest workload's
power, which is 2.4% at that power, shared as 0.6% in the slice and 1.8%
(12.6 mV at 0.7 V) in the top. Each macro counts as 1.2 mW at 1 GHz, an
estimate, so the macro power on the die is 86.4 mW (10.8 mW a slice). The
kit's macro view carries placeholder power tables, so the flow and sign-off
read a run-time copy of it without power groups. Each slice's own cells and
macros are fed through its M6 pins, and its drop is judged in the slice; the
top's grid carries the top's own cells.

Each slice has M1 and M2 rails and M5 and M6 straps; its M5 straps cross the
macros' M4 supply pins. The top has M1 and M2 rails, M5 and M6 straps in its
own bands, M7 straps that also land on the slices' M6 pins, and an M8 and M9
mesh to the bumps. M8 and M9 carry no signals.

10.2 Current by region
----------------------

The top's own cells drew 77.5 mW in the workload (sign-off's power of the
layout at commit ``5a8688d``, an estimate through the macro figure). Their
current density is listed below, from that power at each cell's place.

=============================  ===========  ====================================
Region                         Power        Current density
=============================  ===========  ====================================
Drop bands (10 um at each      44.5 mW      5.4 to 8.5 uA/um2
spine edge)
Spine between the bands        10.1 mW      0.2 to 0.9 uA/um2
West head (router)             17.8 mW      4.3 to 6.6 uA/um2 (y 20 to 180 um)
Port strips                    4.7 mW       port buffers only
East column                    0.45 mW      below 1 uA/um2
=============================  ===========  ====================================

Repair buffers drew 55.8 mW of the total, 53.3 mW of it in the spine, and
most of them stand in the drop bands, whose regions they join.

10.3 Where the drop builds up
-----------------------------

The worst drop of that layout was split by solving the grid again with the
layers above a level taken as ideal conductors. At the worst VDD point (the
spine's south edge, x = 115 um) the split is listed below.

=============================  ==========  =====================================
Part of the path               Drop        Cause
=============================  ==========  =====================================
M9, M8 and M7 with their vias  6.8 mV      bump spacing, M9 straps 25 um apart
M6                             1.3 mV      M6 straps 20 um apart a net
M5                             about 15    the band's rows lay 11 um from the
                               mV          nearest VDD M6 strap
M4 down to the rails           2.4 mV      via stacks and rails
Total                          25.5 mV     3.65% (sign-off read 3.50%)
=============================  ==========  =====================================

An M5 strap carries the current of its column to the nearest M6 strap of its
net. With straps of one net a distance s apart on M6, M5 straps a pitch p5
apart per net (5.4 um) and r5 the resistance of an M5 strap a micrometre
(0.463 ohm a square over 0.12 um, so 3.86 ohm/um), the largest drop on M5
is J p5 r5 s^2 / 8. In the bands (J = 8.5 uA/um2) that is 8.9 mV at s =
20 um and 0.35 mV at s = 4 um. In the head (J = 6.6 uA/um2), with s = 10 um
and the M5 pitch halved, it is 0.9 mV.

Above M6 the current spreads from each bump's feed points through the M8
and M9 mesh. A net's sheet resistance there is 0.401 ohm a square times the
pitch over the width: 5.0 (M9) and 2.5 (M8) ohm a square with the first
grid, and 1.67 and 1.25 with straps at their widest (2 um) and at the
densest pitch that their spacing rules and the bumps allow.

10.4 Straps
-----------

The grid is built from the floorplan's regions, so the spine's middle keeps
its tracks. The straps of each layer are listed below; pitches are per net.

=========  ==========  ===============  ============================================
Layer      Width (um)  Pitch (um)       Extent
=========  ==========  ===============  ============================================
M1, M2     0.018       row              rails
M5         0.12        5.4              top's bands; 2.7 over the west head
M6         0.288       10               rows outside the spine (head, channels,
                                        east column)
M6         0.288       20               through the spine
M6         0.288       every 2 um,      across each drop band, from the spine
                       nets alternate   strap inside it
M7         0.544       10               whole die, onto the slices' M6 pins
M8         2.0         6.25             whole die
M9         2.0         25/3             whole die; two straps of a net under
                                        each bump's pad
=========  ==========  ===============  ============================================

Each bump's 16 um pad covers two M9 straps of its own net, and sign-off
feeds each of them at three points 6 um apart under the pad.

10.5 Tracks
-----------

The spine is 76 um tall and holds 1,187 M6 tracks, 1,583 on M4 and 2,111 on
M2 for its 2,300 east-west nets. Its M6 straps (eight through the spine and
seven more across the two drop bands) take about six tracks each, 90 in
all: 7.6% of the spine's M6 and 1.8% of its horizontal tracks. The first
grid took 48. The extra M5 straps stand over the head alone, and M8 and M9
carry power only.

10.6 Slices' current
--------------------

Each slice draws its own 19.5 mW (27.8 mA a rail) through the top's M9, M8
and M7 straps into its eleven M6 pins a net, 156 mW for the eight. Inside
the slice the current is drawn along those pins, and the top's M7 straps
cross each of them every 10 um, so it leaves the top's grid over about 140
vias a rail in each slice, some 0.2 mA each.

The solver that sign-off runs takes a hardened block's current at the
centre of each of its supply shapes. With one shape a strap, each slice's
current would enter at eleven nodes a net on its centre line, 2.53 mA a
node, and the M6 piece beside such a node would carry the drop. The
slice's abstract therefore gives each M6 supply strap as pieces of up to
10 um, cut midway between the top's M7 straps, the same metal.

The figures of release 1.3 are listed below, from its release run (a clean
clone of commit ``6a5ea96``, *Run 2026-12-21: release 1.3, whole
sign-off*), with the top drawing 219.8 mW on the workload. The project's
own solver spreads each slice's current over its pins (``make ir-top``).
The requirement's figure adds the slice's own drop to the top's and
scales both to 1.25 times the workload's power.

===========================================  ==========  ==========  =======
Figure                                       VDD         VSS         Limit
===========================================  ==========  ==========  =======
Slice, sign-off                              0.30%       0.41%       0.6%
Top, sign-off (top's own cells, west head)   1.46%       1.275%       1.8%
Top, ``make ir-top``                         1.44%       1.37%       1.8%
Requirement, (slice + top) x 1.25            2.20%       2.10%       3%
===========================================  ==========  ==========  =======

11 Sizes and RTL freeze
=======================

The RTL was frozen at commit ``e2d6f13``. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outlines at freeze, and the cell counts of release 1.3 (its release run, a
clean clone of commit ``6a5ea96``), are listed below. Utilization counts
cells, taps and macros (or slices) over the core.

==================  =====================  =====================  =============  ==========
Level               Die (um)               Core (um)              Utilization    Cells
==================  =====================  =====================  =============  ==========
``wb_slice``        120.366 x 61.020       118.206 x 58.860       56.2% at the   16,549
                                                                  floorplan,     routed
                                                                  65.6% routed
``nemunas_wb``      535.464 x 203.580      535.464 x 203.580      59% placed     70,113
                                                                                 routed
==================  =====================  =====================  =============  ==========

The outlines at freeze are locked limits of the sign-off (7,345 um2 and
109,010 um2) and do not grow.

The plan's 22,000 cells a slice and 28,000 for the top are not what the
design needs. The slice needs 16,549. The top needs 70,113, for the reasons
below, so the design holds 202,505 cells, against about 194,000 planned
(``make vt-top`` in the release run). The counts by kind come from the
cells' names in the release run's final DEF of the top.

- The spine's buses run 300 to 500 um from the west head to the far slices'
  drop muxes, and their repeaters number 36,182 setup repair buffers and
  3,823 design repair buffers, where the plan took about 7,000. Their global
  routes take about 1.5 times the wire that the placement's estimates give
  them, so setup repair ahead of routing sizes the repeaters for that
  wire (1.3 times the resistance, 1.45 times the capacitance; *Run
  2026-12-21: top, setup repair for the routed wires, late taps*).
- The west head's inputs hold against the mean clock arrival under 5%
  derates on about 450 ps of tree, and take 5,154 hold cells: 2,381 delay
  cells on the forks of the 1,641 return-stream inputs, each serving both
  skid entries behind its port, and 2,773 hold buffers for what single
  ends still miss (*Run 2026-12-21: top, hold delay at the input forks,
  repair on the routes*). The flow's timer gives a port's budget no credit
  for the tree that the reference register and the capturing register
  share, so a later common point in the tree would not cut them; a
  shorter tree would, and was not built (*Run 2026-12-21: top, hold cells
  and the tree*).
- Every port has a buffer of its own (10,706).

12 Scan
=======

Every flip-flop is on a scan chain: 16 chains in each slice and 8 in the top,
136 in all, each within 2% of one length. Every slice chain starts with a
segment of the same length in the west head, crosses into its slice through a
lockup latch, and leaves on the east edge. Clock gates take ``scan_en`` on
their test enable. The ``tck`` registers with an asynchronous reset are
scanned through a mux ahead of D, in the RTL, as one segment from the TAP's
scan input to its scan output.
