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
  logic        all_done;
  logic        finish;
  state_t      state;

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
      all_done <= 1'b0;
    end else begin
      all_done <= &slice_done;
    end
  end

  assign finish = (state == RUN) & all_done;

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      state       <= IDLE;
      quiesce     <= 1'b0;
      mbist_hold  <= 1'b0;
      mbist_en    <= 1'b0;
      mbist_start <= 1'b0;
      done        <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_synced) begin
            quiesce    <= 1'b1;
            mbist_hold <= 1'b1;
            state      <= DRAIN;
          end
        end
        DRAIN: begin
          if (router_idle) begin
            mbist_en <= 1'b1;
            state    <= START;
          end
        end
        START: begin
          mbist_start <= 1'b1;
          state       <= RUN;
        end
        RUN: begin
          if (finish) begin
            mbist_en   <= 1'b0;
            mbist_hold <= 1'b0;
            quiesce    <= 1'b0;
            done       <= 1'b1;
            state      <= FINISHED;
          end
        end
        FINISHED: begin
          if (!request_synced) begin
            done  <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Results
  // These registers have no reset, so a core reset between done and the
  // TAP's copy leaves the finished run's flags in place.
  always_ff @(posedge clk) begin
    if (reset_local_n && finish) begin
      result <= slice_fail;
    end
  end

endmodule
