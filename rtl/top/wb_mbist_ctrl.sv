// ----------------------------------------------------------------------------
// wb_mbist_ctrl.sv    core-clock MBIST sequencing and results
// ----------------------------------------------------------------------------
module wb_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        quiesce,
  input  logic        router_idle,
  output logic        mbist_en,
  output logic        mbist_start,
  output logic        mbist_hold,
  input  logic [7:0]  slice_done,
  input  logic [71:0] slice_fail,
  output logic        done,
  output logic [71:0] result
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    START,
    RUN,
    FINISHED
  } state_t;

  logic        reset_local_n;
  logic        request_synced;
  logic        all_done_q;
  logic        finish;
  state_t      state_q;
  logic        quiesce_q;
  logic        mbist_hold_q;
  logic        mbist_en_q;
  logic        mbist_start_q;
  logic        done_q;
  logic [71:0] result_q;

  // Local reset
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Request from the TAP
  wb_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  // Slice completion
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      all_done_q <= 1'b0;
    end else begin
      all_done_q <= &slice_done;
    end
  end

  assign finish = (state_q == RUN) & all_done_q;

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      state_q       <= IDLE;
      quiesce_q     <= 1'b0;
      mbist_hold_q  <= 1'b0;
      mbist_en_q    <= 1'b0;
      mbist_start_q <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      mbist_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_synced) begin
            quiesce_q    <= 1'b1;
            mbist_hold_q <= 1'b1;
            state_q      <= DRAIN;
          end
        end
        DRAIN: begin
          if (router_idle) begin
            mbist_en_q <= 1'b1;
            state_q    <= START;
          end
        end
        START: begin
          mbist_start_q <= 1'b1;
          state_q       <= RUN;
        end
        RUN: begin
          if (finish) begin
            mbist_en_q   <= 1'b0;
            mbist_hold_q <= 1'b0;
            quiesce_q    <= 1'b0;
            done_q       <= 1'b1;
            state_q      <= FINISHED;
          end
        end
        FINISHED: begin
          if (!request_synced) begin
            done_q  <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Results
  // These registers have no reset, so a core reset between done and the
  // TAP's copy leaves the finished run's flags in place.
  always_ff @(posedge clk) begin
    if (reset_local_n && finish) begin
      result_q <= slice_fail;
    end
  end

  assign quiesce     = quiesce_q;
  assign mbist_hold  = mbist_hold_q;
  assign mbist_en    = mbist_en_q;
  assign mbist_start = mbist_start_q;
  assign done        = done_q;
  assign result      = result_q;

endmodule
