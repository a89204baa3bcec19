.. ---------------------------------------------------------------------------
.. mbist.rst    MBIST of the 72 macros through the TAP
.. ---------------------------------------------------------------------------

========================
Nemunas-WB Memory BIST
========================

1 Design
========

Each of the eight slices holds nine 64 x 64 register-file macros
(``fakeregfile_64x64``): data macros ``u_sram_d0`` to ``u_sram_d7`` and the tag
macro ``u_sram_tag``, all inside ``u_buffer``. A March C- engine in each slice
(``u_mbist``) tests its nine macros at once. MBIST control in the top
(``u_mbist_ctrl``) runs the eight engines together on ``clk``, and the TAP
(``u_tap``) starts a run and reads its result on ``tck``. MBIST runs with
``test_mode`` and ``scan_en`` low, as in the mode ``mbist`` of the
specification (*Nemunas-WB Load-Return Writeback Stage*, section 7).

2 TAP
=====

2.1 Instructions
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which
captures 0001 and resets to IDCODE. TDO changes on the falling edge of
``tck``. The instructions are listed below.

=========  ===============  ===========================================
Code       Instruction      Data register
=========  ===============  ===========================================
0001       IDCODE           IDCODE, 32 bits, reads 0x14E57001 from
                            release 1.5 and 0x04E57001 in release 1.4
1000       MBIST_START      start, 1 bit
1001       MBIST_STATUS     status, 73 bits
1010       OVERFLOW         overflow flags, 8 bits
1111       BYPASS           bypass, 1 bit
others     BYPASS           bypass, 1 bit
=========  ===============  ===========================================

2.2 Data registers
------------------

Every data register shifts least significant bit first, and TDI enters at the
selected register's length. The registers are listed below.

================  ======  ============================  =============================
Register          Bits    Capture-DR loads              Update-DR
================  ======  ============================  =============================
IDCODE            32      0x14E57001 from release 1.5,  no action
                          0x04E57001 in release 1.4
start             1       0                             1 requests a run and clears
                                                        the status register
status            73      the status register           no action
overflow flags    8       slice b's sticky tracker      no action
                          overflow in bit b, through
                          two-stage synchronizers
bypass            1       0                             no action
================  ======  ============================  =============================

The status register holds done in bit 0 and the fail flag of slice s, macro m
in bit 1 + 9s + m, where m is 0 to 7 for the data macros and 8 for the tag
macro. It is cleared by ``trst_n`` and by a start, and it is loaded only when
a finished run's result is copied. Test-Logic-Reset entered through TMS leaves
the request and the status register, so a requested run still finishes and is
copied.

3 Run
=====

3.1 Sequence
------------

An Update-DR of the start register with 1 sets a request at the next rising
edge of ``tck``. If the done of the previous run is still high on the ``tck``
side, the request waits until done has been seen low there. The request
crosses to ``clk`` through a two-stage synchronizer, and MBIST control then:

1. stops the router from launching and raises ``mbist_hold`` in every slice,
   so that the slices' buffers drain behind ALU results;
2. waits until every slice has all 64 credits back;
3. raises ``mbist_en``, pulses ``mbist_start``, and waits for ``mbist_done``
   of all eight slices;
4. loads the 72 fail flags into its result registers, raises done, and drops
   ``mbist_en``, ``mbist_hold`` and the router stop.

Done crosses to ``tck`` through a two-stage synchronizer. At the first rising
edge of ``tck`` that sees it, the TAP copies done and the 72 results into the
status register and clears the request, and done falls on the ``clk`` side.
The copy therefore needs ``tck`` to run. Functional traffic stops for the run
and resumes with empty buffers.

3.2 March C-
------------

Each engine runs the elements below on all nine macros in parallel, over the
64 words, with all-zero and all-one words as backgrounds. A descending element
takes the addresses 63 down to 0.

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Every read or write takes one ``clk`` cycle, and a word's write follows its
read in the next cycle, so the elements take 10 x 64 = 640 cycles. A read is
compared when its data are out: a word read for 0 fails if any of its 64 bits
is 1, and a word read for 1 fails if any is 0. A fail sets the macro's sticky
flag, which a new start clears.

3.3 Duration
------------

The run was measured at the slices' ports in the simulation of the routed
netlists with the block idle, in run ``clean`` of ``make mbist-top`` in the
release run of release 1.3 (a clean clone of commit ``6a5ea96``). The
figures are listed below.

===========================================================  ============
Interval                                                     Core cycles
===========================================================  ============
``tck`` edge that sets the request to ``mbist_en``           8
``mbist_start`` to ``mbist_done`` of all slices              644
``mbist_en`` high                                            647
===========================================================  ============

From the request to done on the ``clk`` side the run takes about 655 core
cycles, 0.66 us at 1 GHz, and the copy follows within three rising edges of
``tck``, 60 ns at 50 MHz. Fragments that are buffered when the request arrives
add the time they need to drain.

4 Results
=========

The status bit of every macro is listed below by slice (row) and macro
(column). The instance of slice s, macro ``u_sram_X`` is
``u_slice_s/u_buffer.u_sram_X.u_macro``. Bit 0 is done.

=========  ====  ====  ====  ====  ====  ====  ====  ====  =====
Slice      d0    d1    d2    d3    d4    d5    d6    d7    tag
=========  ====  ====  ====  ====  ====  ====  ====  ====  =====
u_slice_0  1     2     3     4     5     6     7     8     9
u_slice_1  10    11    12    13    14    15    16    17    18
u_slice_2  19    20    21    22    23    24    25    26    27
u_slice_3  28    29    30    31    32    33    34    35    36
u_slice_4  37    38    39    40    41    42    43    44    45
u_slice_5  46    47    48    49    50    51    52    53    54
u_slice_6  55    56    57    58    59    60    61    62    63
u_slice_7  64    65    66    67    68    69    70    71    72
=========  ====  ====  ====  ====  ====  ====  ====  ====  =====

The same table, with the result register and fail flag behind each bit, is
generated from the routed netlists by ``make mbist-description`` into
``doc/mbist_bits.csv``. The script traces each slice's fail flag back to the
one macro in its input cone, and each result register of MBIST control back
to the slice pin that it loads. It fails where a bit differs from the table
above, which the MBIST check also uses. The TAP's placement of the results
above done is taken from its RTL and confirmed by the planted faults of
section 7.

A 1 is a failing macro. A run is valid only with done 1, and a status read
with done 0 shows all flags 0.

5 Resets
========

The two resets act on their own domains only. ``rst_n`` resets MBIST control
and the engines but not the result registers, the TAP or its request.
``trst_n`` resets the TAP, its request and the status register, but nothing on
``clk``. With ``test_mode`` high the TAP's reset is held off. The effect of
each reset around a run is listed below; each row was simulated on the routed
netlists with a planted fault (section 7).

====================================  =============================================
Reset                                 Effect
====================================  =============================================
``rst_n`` during a run                the run is abandoned: ``mbist_en`` falls and
                                      the engines clear their flags. The request
                                      is still high, so the run starts again after
                                      the reset and its result is copied
``rst_n`` between done and the copy   either the copy was taken before the reset,
                                      or the run starts again and its result is
                                      copied later. The flags copied are never
                                      cleared ones, because the result registers
                                      are not reset
``rst_n`` after the copy              no effect on the status register
``trst_n`` during a run               the request and the status register clear
                                      and the controller returns to
                                      Test-Logic-Reset. The run finishes on
                                      ``clk`` and ``mbist_en`` falls, but no result
                                      is copied, so status reads done 0
``trst_n`` after the copy             the status register clears; the result can
                                      no longer be read through the TAP
====================================  =============================================

A core reset also ends functional traffic as in the specification (*Nemunas-WB
Load-Return Writeback Stage*, section 5.3), and a TAP reset leaves the
``clk`` domain alone.

6 Tester sequence
=================

The steps from power-up to the result are listed below. ``clk`` runs at up to
1 GHz and ``tck`` at up to 50 MHz throughout.

1. Power up with ``test_mode`` and ``scan_en`` low, ``trst_n`` and ``rst_n``
   low.
2. Keep ``rst_n`` low for at least 6 ``clk`` cycles, and release ``trst_n``.
3. Release ``rst_n``.
4. Clock ``tck`` five times with TMS 1 and once with TMS 0, which leaves the
   controller in Run-Test/Idle. An IDCODE read (32 bits) must give
   0x14E57001 from release 1.5 and 0x04E57001 in release 1.4.
5. Load instruction 1000 (MBIST_START), shift a single 1 into the data
   register, pass Update-DR and clock ``tck`` once more.
6. Wait at least 655 core cycles and then three ``tck`` cycles (0.72 us at
   1 GHz and 50 MHz) with ``tck`` running, and longer while fragments are
   buffered.
7. Load instruction 1001 (MBIST_STATUS) and shift out 73 bits. If bit 0
   (done) is 0, shift the register out again later; each Capture-DR loads the
   status register afresh.
8. With done 1, bit 1 + 9s + m is 1 for each failing macro (section 4).

A new start clears the status register and runs MBIST again.

7 Verification
==============

``make mbist-slice CHECK_SLICE_STAGE=6_final`` runs March C- on the routed
slice once without a fault and once with a planted fault in each of its nine
macros. ``make mbist-top CHECK_TOP_STAGE=6_final CHECK_SLICE_STAGE=6_final``
runs the routed top through the TAP as in section 6: once without a fault,
once with a fault in one macro of every slice (eight macro positions), and
five times with a fault and a reset of section 5. A planted fault is bit 0 of
every word of one macro model reading 1. A run passes only if the status read
last holds exactly the expected bits, done is as expected, the slices saw the
expected number of starts, and ``mbist_en`` is low at the end. The runs and
their results are in the run record (*Run 2026-12-20: scan and MBIST checks of
the routed netlists*).

The runs do not cover a run with traffic buffered at the request, a start
repeated during a run, or ``tck`` stopped during a run, on the routed
netlists. The RTL testbench covers those (*Nemunas-WB Test Plan*, section 4).
