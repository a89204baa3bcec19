.. ---------------------------------------------------------------------------
.. interface.rst    ports, registers and ordering rules
.. ---------------------------------------------------------------------------

====================
Nemunas-WB Interface
====================

1 Conventions
=============

All ``clk`` ports are sampled and driven at the rising edge of ``clk``. A
transfer on a valid/ready stream takes place at an edge that samples both
valid and ready high. A scheduler may raise valid at any time and must hold
the fragment's fields steady until the transfer. Vectors of the eight banks are
packed by bank b: bank b's data in bits 512b+511..512b, its address in bits
12b+11..12b, its mask in bits 16b+15..16b, its warp in bits 6b+5..6b and its
register in bits 8b+7..8b. Cycle counts name edges as in the specification
(*Nemunas-WB Load-Return Writeback Stage*, section 4.2): the edge that accepts
a transfer is edge 1.

2 Top ports
===========

The ports of ``nemunas_wb`` are listed below. S stands for ``sp``, ``hit`` and
``fill``.

=======================  ====  =====  =========================================
Port                     Dir   Width  Function
=======================  ====  =====  =========================================
``clk``                  in    1      core clock
``rst_n``                in    1      core reset, active low, asynchronous
``ret_S_valid``          in    1      fragment valid
``ret_S_ready``          out   1      fragment accepted at this edge if valid
``ret_S_data``           in    512    lane data
``ret_S_mask``           in    16     lanes written
``ret_S_warp``           in    6      warp
``ret_S_reg``            in    8      destination register
``ret_S_half``           in    1      half
``ret_S_ext``            in    3      extension type
``alu_valid``            in    8      ALU result valid, a bank
``alu_addr``             in    96     bank address, 12 a bank
``alu_mask``             in    128    lanes written, 16 a bank
``alu_data``             in    4096   lane data, 512 a bank
``bank_valid``           out   8      bank write, a bank
``bank_addr``            out   96     bank address
``bank_mask``            out   128    lanes written
``bank_data``            out   4096   lane data
``rel_valid``            out   8      register released, a bank
``rel_warp``             out   48     warp of the release
``rel_reg``              out   64     register of the release
``hold_alu``             out   8      stop issuing ALU results, a bank
``tck``                  in    1      test clock
``tms``                  in    1      test mode select
``tdi``                  in    1      test data in
``tdo``                  out   1      test data out, changes on tck falling
``trst_n``               in    1      TAP reset, active low, asynchronous
``test_mode``            in    1      test mode, static
``scan_en``              in    1      scan shift enable
``scan_in``              in    136    chain inputs; chain 16b+k is slice b's
                                      chain k, chains 128 to 135 the top's
``scan_out``             out   136    chain outputs
=======================  ====  =====  =========================================

Bank write outputs are valid only in the cycle that ``bank_valid`` marks;
other fields are then free. The same holds for ``rel_*``. ``tdo`` is driven in
Shift-IR and Shift-DR and is 0 otherwise.

3 Slice ports
=============

The ports of ``wb_slice`` are listed below. Its parameter is
``TRACKER_ENTRIES`` (section 4.6 of the specification).

=======================  ====  =====  =========================================
Port                     Dir   Width  Function
=======================  ====  =====  =========================================
``clk``                  in    1      core clock
``rst_n``                in    1      pipelined core reset, active low,
                                      synchronous
``in_valid``             in    1      fragment from the drop mux
``in_data``              in    512    lane data
``in_mask``              in    16     lanes written
``in_warp``              in    6      warp
``in_reg``               in    8      register
``in_half``              in    1      half
``in_ext``               in    3      extension type (0 to 6)
``in_credit``            out   1      one credit returned, one-cycle pulse
``alu_valid``            in    1      ALU result valid
``alu_addr``             in    12     bank address
``alu_mask``             in    16     lanes written
``alu_data``             in    512    lane data
``bank_valid``           out   1      bank write
``bank_addr``            out   12     bank address
``bank_mask``            out   16     lanes written
``bank_data``            out   512    lane data
``rel_valid``            out   1      register released
``rel_warp``             out   6      warp
``rel_reg``              out   8      register
``rel_overflow``         out   1      sticky tracker overflow
``hold_alu``             out   1      hold register
``cfg_hwm``              in    7      high-water mark, 1 to 64
``mbist_en``             in    1      engine owns the macros, static in a run
``mbist_start``          in    1      start pulse
``mbist_hold``           in    1      force the hold during quiesce
``mbist_done``           out   1      run finished, held until mbist_en falls
                                      or the next start
``mbist_fail``           out   9      sticky fail flag a macro (8 is the tags)
``test_mode``            in    1      test mode
``scan_en``              in    1      scan shift enable, clock-gate test enable
``scan_in``              in    16     chain inputs
``scan_out``             out   16     chain outputs
=======================  ====  =====  =========================================

All outputs come straight from registers, except ``scan_out`` in shift.

4 TAP registers
===============

The TAP's data registers are listed below. They shift least significant bit
first.

==============  =====  ============================================  ==========
Instruction     Bits   Content                                       Reset
==============  =====  ============================================  ==========
IDCODE          32     0x14E57001 from release 1.5, 0x04E57001 in    constant
                       release 1.4
MBIST_START     1      1 at Update-DR requests a run                 0
MBIST_STATUS    73     bit 0 done, bit 1+9s+m fail of slice s        0
                       macro m
OVERFLOW        8      bit b: slice b's sticky overflow              from flags
BYPASS          1      captures 0
==============  =====  ============================================  ==========

5 Meeting requests
==================

The outcome wherever two requests can meet on one address or resource is
listed below.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Two or three streams' heads on one bank in  one wins by the aging rule
one cycle                                   (specification 5.1); the others
                                            hold their streams and age
An ALU result and a load in one bank slot   the ALU result is written; the
                                            load waits in the buffer
An ALU result and a load to one bank        order free (interface rule 3)
address
Both halves of one register in consecutive  both seen; one release, two cycles
bank writes                                 after the second write
Both halves from different streams          order between them free; one
                                            release after the later write
One half sent twice                         breaks rule 1; no second entry,
                                            no release until the other half
A configuration packet among fragments      consumed at the fill head; fill
                                            fragments keep their order around
                                            it; other streams' order to it
                                            free
A packet that writes the aging limit, and   the launch at edge P is picked
heads that meet at one slice in the cycle   under the old limit, and the
before edge P                               launches from P+1 under the new
                                            one
Aging limit 0 and heads that meet at one    release 1.5: no head is aged, and
slice                                       fill wins, then hit, then
                                            scratchpad; release 1.4: the
                                            limit acts as 1
A mark written below the occupancy          hold rises at the second edge
                                            after the packet is consumed
``TRACKER_ENTRIES`` + 1 registers           every fragment written; overflow
outstanding on one bank                     flag set; the register that found
                                            no entry gets no release
A TAP access during MBIST                   served; MBIST_STATUS reads done 0
                                            until the run ends and the result
                                            is copied
MBIST_START while a run is in progress, or  the status register is cleared,
after its done while the synchronized done  and that run's result is copied
is still low                                and answers the start
MBIST_START while the synchronized done is  the status register is cleared, a
high                                        copy at that ``tck`` edge is
                                            dropped, and a new run, started
                                            once done is seen low, answers
                                            the start
Core reset during traffic                   transfers accepted at edges E to
                                            E+4 are lost; no port transfers
                                            from E+5 until R+5
Core reset with aging off (release 1.5)     the limit is 8 again, so aging is
                                            on until a packet writes 0 again
Core reset during MBIST                     the run is abandoned and started
                                            again while its request is high
Core reset between MBIST done and the       the status register gets the true
status copy                                 result (results are not reset)
``trst_n`` during traffic                   no effect on ``clk`` ports
``trst_n`` during MBIST                     the request and status clear; the
                                            run finishes, no result is copied
==========================================  ==================================
