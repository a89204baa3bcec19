// ----------------------------------------------------------------------------
// wb_tap.sv    IEEE 1149.1 TAP and MBIST request
// ----------------------------------------------------------------------------
module wb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  output logic        mbist_request,
  input  logic        mbist_done,
  input  logic [71:0] mbist_result,
  input  logic [7:0]  overflow
);

  // Instructions
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_START  = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] OVERFLOW     = 4'b1010;

  localparam logic [31:0] IDCODE_VALUE = 32'h04E5_7001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;

  // Controller states, in the encoding of IEEE 1149.1
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_IDLE         = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // Every register here resets from trst_n and is scanned through the mux
  // ahead of D below, so the whole set is kept as one vector.
  typedef struct packed {
    tap_state_t  state;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [72:0] dr_shift;
    logic [72:0] status;
    logic        request;
    logic        start_waiting;
    logic        done_seen;
  } tap_regs_t;

  localparam int REG_BITS   = $bits(tap_regs_t);
  localparam int STATE_BITS = $bits(tap_state_t);
  localparam int BELOW_TDO  = REG_BITS - STATE_BITS;

  localparam tap_regs_t REGS_RESET = '{
    state:         TEST_LOGIC_RESET,
    instruction:   IDCODE,
    ir_shift:      4'd0,
    dr_shift:      73'd0,
    status:        73'd0,
    request:       1'b0,
    start_waiting: 1'b0,
    done_seen:     1'b0
  };

  logic                reset_n;
  tap_regs_t           regs;
  tap_regs_t           regs_next;
  logic [REG_BITS-1:0] regs_shifted;
  logic                done_synced;
  logic [7:0]          overflow_synced;
  logic [72:0]         dr_capture;
  logic [72:0]         dr_shifted;
  logic                start_update;
  logic                copy;
  logic                tdo_next;
  logic                tdo_q;

  // TAP reset, held off in test mode
  assign reset_n = trst_n | test_mode;

  // ==========================================================================
  // Crossings from clk
  // ==========================================================================

  wb_sync u_done_sync (
    .clk      (tck),
    .async_in (mbist_done),
    .sync_out (done_synced)
  );

  wb_sync #(
    .WIDTH (8)
  ) u_overflow_sync (
    .clk      (tck),
    .async_in (overflow),
    .sync_out (overflow_synced)
  );

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Capture
  always_comb begin
    dr_capture = 73'd0;
    case (regs.instruction)
      IDCODE: begin
        dr_capture[31:0] = IDCODE_VALUE;
      end
      MBIST_STATUS: begin
        dr_capture = regs.status;
      end
      OVERFLOW: begin
        dr_capture[7:0] = overflow_synced;
      end
      default: begin
        dr_capture = 73'd0;
      end
    endcase
  end

  // Shift, TDI entering at the selected register's length
  always_comb begin
    dr_shifted = {1'b0, regs.dr_shift[72:1]};
    case (regs.instruction)
      IDCODE: begin
        dr_shifted[31] = tdi;
      end
      MBIST_STATUS: begin
        dr_shifted[72] = tdi;
      end
      OVERFLOW: begin
        dr_shifted[7] = tdi;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  // ==========================================================================
  // MBIST request and status
  // ==========================================================================

  assign start_update = (regs.state == UPDATE_DR) & (regs.instruction == MBIST_START) & regs.dr_shift[0];
  assign copy         = regs.request & done_synced & ~regs.done_seen;

  // ==========================================================================
  // Next state
  // ==========================================================================

  always_comb begin
    regs_next = regs;

    regs_next.state = advance(regs.state, tms);

    case (regs.state)
      TEST_LOGIC_RESET: begin
        regs_next.instruction = IDCODE;
      end
      CAPTURE_IR: begin
        regs_next.ir_shift = IR_CAPTURE;
      end
      SHIFT_IR: begin
        regs_next.ir_shift = {tdi, regs.ir_shift[3:1]};
      end
      UPDATE_IR: begin
        regs_next.instruction = regs.ir_shift;
      end
      CAPTURE_DR: begin
        regs_next.dr_shift = dr_capture;
      end
      SHIFT_DR: begin
        regs_next.dr_shift = dr_shifted;
      end
      default: begin
      end
    endcase

    // A start that finds the previous run's done still high waits until done
    // is seen low, so that the rise of the new run's done is not missed.
    regs_next.done_seen     = done_synced;
    regs_next.start_waiting = (start_update | regs.start_waiting) & done_synced;
    regs_next.request       = ((start_update | regs.start_waiting) & ~done_synced) | (regs.request & ~copy);

    if (start_update) begin
      regs_next.status = 73'd0;
    end else if (copy) begin
      regs_next.status = {mbist_result, 1'b1};
    end
  end

  // ==========================================================================
  // Registers and scan segment
  // ==========================================================================

  // The segment runs from scan_in through every field below the controller
  // state, then through the falling-edge TDO register, and ends with the
  // controller state. Both ends are then rising-edge registers, so that the
  // scan ports keep a whole cycle in capture, where the TAP runs on clk.
  assign regs_shifted = {regs[REG_BITS-2:BELOW_TDO], tdo_q, regs[BELOW_TDO-2:0], scan_in};

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      regs <= REGS_RESET;
    end else if (scan_en) begin
      regs <= tap_regs_t'(regs_shifted);
    end else begin
      regs <= regs_next;
    end
  end

  // ==========================================================================
  // TDO on the falling edge
  // ==========================================================================

  always_comb begin
    case (regs.state)
      SHIFT_DR: begin
        tdo_next = regs.dr_shift[0];
      end
      SHIFT_IR: begin
        tdo_next = regs.ir_shift[0];
      end
      default: begin
        tdo_next = 1'b0;
      end
    endcase
  end

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo_q <= 1'b0;
    end else if (scan_en) begin
      tdo_q <= regs[BELOW_TDO-1];
    end else begin
      tdo_q <= tdo_next;
    end
  end

  assign tdo           = tdo_q;
  assign scan_out      = regs[REG_BITS-1];
  assign mbist_request = regs.request;

  // ==========================================================================
  // Controller transitions
  // ==========================================================================

  function automatic tap_state_t advance(tap_state_t state, logic mode_select);
    case (state)
      TEST_LOGIC_RESET: return mode_select ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE:         return mode_select ? SELECT_DR : RUN_IDLE;
      SELECT_DR:        return mode_select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode_select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode_select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode_select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode_select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode_select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode_select ? SELECT_DR : RUN_IDLE;
      SELECT_IR:        return mode_select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode_select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode_select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode_select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode_select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode_select ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode_select ? SELECT_DR : RUN_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

endmodule
