// ----------------------------------------------------------------------------
// wb_router.sv    return-stream router to the eight slices
// ----------------------------------------------------------------------------
module wb_router (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ret_sp_valid,
  output logic              ret_sp_ready,
  input  logic [511:0]      ret_sp_data,
  input  logic [15:0]       ret_sp_mask,
  input  logic [5:0]        ret_sp_warp,
  input  logic [7:0]        ret_sp_reg,
  input  logic              ret_sp_half,
  input  logic [2:0]        ret_sp_ext,

  input  logic              ret_hit_valid,
  output logic              ret_hit_ready,
  input  logic [511:0]      ret_hit_data,
  input  logic [15:0]       ret_hit_mask,
  input  logic [5:0]        ret_hit_warp,
  input  logic [7:0]        ret_hit_reg,
  input  logic              ret_hit_half,
  input  logic [2:0]        ret_hit_ext,

  input  logic              ret_fill_valid,
  output logic              ret_fill_ready,
  input  logic [511:0]      ret_fill_data,
  input  logic [15:0]       ret_fill_mask,
  input  logic [5:0]        ret_fill_warp,
  input  logic [7:0]        ret_fill_reg,
  input  logic              ret_fill_half,
  input  logic [2:0]        ret_fill_ext,

  output logic [7:0]        slice_valid,
  output logic [7:0][511:0] slice_data,
  output logic [7:0][15:0]  slice_mask,
  output logic [7:0][5:0]   slice_warp,
  output logic [7:0][7:0]   slice_reg,
  output logic [7:0]        slice_half,
  output logic [7:0][2:0]   slice_ext,
  input  logic [7:0]        slice_credit,
  output logic [7:0][6:0]   slice_hwm,

  input  logic              quiesce,
  output logic              idle
);

  localparam int SP   = 0;
  localparam int HIT  = 1;
  localparam int FILL = 2;

  localparam logic [2:0] EXT_CONFIG  = 3'd7;
  localparam logic [6:0] CREDITS     = 7'd64;
  localparam logic [6:0] MARK_RESET  = 7'd48;
  localparam logic [3:0] AGING_RESET = 4'd8;

  typedef struct packed {
    logic [2:0]   ext;
    logic         half;
    logic [7:0]   destination;
    logic [5:0]   warp;
    logic [15:0]  mask;
    logic [511:0] data;
  } fragment_t;

  localparam int FRAGMENT_BITS = $bits(fragment_t);
  localparam int CONTROL_BITS  = 18;
  localparam int PAYLOAD_BITS  = FRAGMENT_BITS - CONTROL_BITS;

  logic                              reset_local_n;
  logic                              quiesce_q;
  fragment_t [2:0]                   port_fragment;
  logic      [2:0]                   head_valid;
  logic      [2:0][CONTROL_BITS-1:0] head_control;
  logic      [2:0][PAYLOAD_BITS-1:0] head_payload;
  fragment_t [2:0]                   head;
  logic      [2:0][2:0]              head_bank;
  logic      [2:0]                   head_pop;
  logic                              config_valid;
  logic                              config_take;
  logic      [2:0][3:0]              age_q;
  logic      [2:0][3:0]              age_step;
  logic      [2:0]                   age_clear;
  logic      [2:0]                   aged_q;
  logic      [2:0][2:0]              older;
  logic      [3:0]                   aging_limit_q;
  logic      [3:0]                   aging_limit_next;
  logic      [7:0][6:0]              mark_q;
  logic      [7:0]                   credit_return_q;
  logic      [7:0][6:0]              credit_count_q;
  logic      [7:0]                   credit_available_q;
  logic      [7:0]                   credit_taken;
  logic      [7:0][2:0]              request;
  logic      [7:0][2:0]              grant;
  logic      [2:0][7:0]              stream_grant;
  fragment_t [2:0]                   launch_fragment;
  fragment_t [2:0]                   launch_fragment_q;
  logic      [2:0][7:0]              launch_grant_q;
  fragment_t [7:0]                   drop_fragment;
  logic                              credits_home;
  logic                              idle_q;

  // Local reset
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Quiesce from MBIST control, registered here because it crosses the die
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      quiesce_q <= 1'b0;
    end else begin
      quiesce_q <= quiesce;
    end
  end

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  assign port_fragment[SP]   = '{ext: ret_sp_ext, half: ret_sp_half, destination: ret_sp_reg, warp: ret_sp_warp, mask: ret_sp_mask, data: ret_sp_data};
  assign port_fragment[HIT]  = '{ext: ret_hit_ext, half: ret_hit_half, destination: ret_hit_reg, warp: ret_hit_warp, mask: ret_hit_mask, data: ret_hit_data};
  assign port_fragment[FILL] = '{ext: ret_fill_ext, half: ret_fill_half, destination: ret_fill_reg, warp: ret_fill_warp, mask: ret_fill_mask, data: ret_fill_data};

  wb_skid #(
    .WIDTH         (FRAGMENT_BITS),
    .CONTROL_WIDTH (CONTROL_BITS)
  ) u_skid_sp (
    .clk           (clk),
    .reset_n       (reset_local_n),
    .reset_ahead_n (rst_n),
    .scan_en       (scan_en),
    .in_valid      (ret_sp_valid),
    .in_ready      (ret_sp_ready),
    .in_fragment   (port_fragment[SP]),
    .head_valid    (head_valid[SP]),
    .head_control  (head_control[SP]),
    .head_payload  (head_payload[SP]),
    .head_pop      (head_pop[SP])
  );

  wb_skid #(
    .WIDTH         (FRAGMENT_BITS),
    .CONTROL_WIDTH (CONTROL_BITS)
  ) u_skid_hit (
    .clk           (clk),
    .reset_n       (reset_local_n),
    .reset_ahead_n (rst_n),
    .scan_en       (scan_en),
    .in_valid      (ret_hit_valid),
    .in_ready      (ret_hit_ready),
    .in_fragment   (port_fragment[HIT]),
    .head_valid    (head_valid[HIT]),
    .head_control  (head_control[HIT]),
    .head_payload  (head_payload[HIT]),
    .head_pop      (head_pop[HIT])
  );

  wb_skid #(
    .WIDTH         (FRAGMENT_BITS),
    .CONTROL_WIDTH (CONTROL_BITS)
  ) u_skid_fill (
    .clk           (clk),
    .reset_n       (reset_local_n),
    .reset_ahead_n (rst_n),
    .scan_en       (scan_en),
    .in_valid      (ret_fill_valid),
    .in_ready      (ret_fill_ready),
    .in_fragment   (port_fragment[FILL]),
    .head_valid    (head_valid[FILL]),
    .head_control  (head_control[FILL]),
    .head_payload  (head_payload[FILL]),
    .head_pop      (head_pop[FILL])
  );

  // Heads
  // The control fields (ext, half, register and warp) lead the fragment.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      head[s] = {head_control[s], head_payload[s]};
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Bank decode
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      head_bank[s] = {head[s].warp[1:0], head[s].destination[0]};
    end
  end

  // Configuration packet at the fill head
  assign config_valid = head_valid[FILL] & (head[FILL].ext == EXT_CONFIG);
  assign config_take  = config_valid & ~quiesce_q;

  // Head ages
  // Whether a head is aged, and which of two heads is older, are registered
  // with the ages, from the ages and limit that the edge will load, so that
  // arbitration starts from flags.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      age_clear[s] = ~head_valid[s] | head_pop[s];
      age_step[s]  = (age_q[s] == 4'd15) ? 4'd15 : age_q[s] + 4'd1;
    end
  end

  assign aging_limit_next = (config_take && head[FILL].mask[8]) ? clamp_limit(head[FILL].data[256 +: 4]) : aging_limit_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!reset_local_n) begin
        age_q[s]  <= 4'd0;
        aged_q[s] <= 1'b0;
      end else begin
        age_q[s]  <= age_clear[s] ? 4'd0 : age_step[s];
        aged_q[s] <= ~age_clear[s] & (age_step[s] >= aging_limit_next);
      end
    end
  end

  // older[t][s]: head t has waited longer than head s
  for (genvar t = 0; t < 3; t++) begin : g_older
    for (genvar s = 0; s < 3; s++) begin : g_than
      if (t == s) begin : g_self
        assign older[t][s] = 1'b0;
      end else begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (!reset_local_n) begin
            older_q <= 1'b0;
          end else begin
            older_q <= ~age_clear[t] & (age_clear[s] | (age_step[t] > age_step[s]));
          end
        end

        assign older[t][s] = older_q;
      end
    end
  end

  // Requests
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 3; s++) begin
        request[b][s] = head_valid[s] & ~quiesce_q & credit_available_q[b] & (head_bank[s] == 3'(b));
      end
      request[b][FILL] = request[b][FILL] & ~config_valid;
    end
  end

  // Arbiters
  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    wb_arbiter u_arbiter (
      .request (request[b]),
      .aged    (aged_q),
      .older   (older),
      .grant   (grant[b])
    );
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 8; b++) begin
        stream_grant[s][b] = grant[b][s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      head_pop[s] = |stream_grant[s];
    end
    head_pop[FILL] = head_pop[FILL] | config_take;
  end

  // ==========================================================================
  // Launch registers and drop muxes
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!reset_local_n) begin
        launch_grant_q[s] <= 8'd0;
      end else begin
        launch_grant_q[s] <= stream_grant[s];
      end
    end
  end

  // Extension 7 reaches a slice only from the scratchpad and hit streams,
  // where it means a word, so it is launched as 0.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      launch_fragment[s]     = head[s];
      launch_fragment[s].ext = (head[s].ext == EXT_CONFIG) ? 3'd0 : head[s].ext;
    end
  end

  always_ff @(posedge clk) begin
    launch_fragment_q <= launch_fragment;
  end

  // Drop muxes, one a slice column
  for (genvar b = 0; b < 8; b++) begin : g_drop
    wb_drop #(
      .WIDTH (FRAGMENT_BITS)
    ) u_drop (
      .select       ({launch_grant_q[FILL][b], launch_grant_q[HIT][b], launch_grant_q[SP][b]}),
      .bus          (launch_fragment_q),
      .out_valid    (slice_valid[b]),
      .out_fragment (drop_fragment[b])
    );

    assign slice_data[b] = drop_fragment[b].data;
    assign slice_mask[b] = drop_fragment[b].mask;
    assign slice_warp[b] = drop_fragment[b].warp;
    assign slice_reg[b]  = drop_fragment[b].destination;
    assign slice_half[b] = drop_fragment[b].half;
    assign slice_ext[b]  = drop_fragment[b].ext;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The returned pulse is registered here first because it crosses the spine.
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      credit_return_q <= 8'd0;
    end else begin
      credit_return_q <= slice_credit;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credit_taken[b] = |grant[b];
    end
  end

  // A credit is available after the edge if one returns or one is left
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!reset_local_n) begin
        credit_count_q[b]     <= CREDITS;
        credit_available_q[b] <= 1'b1;
      end else begin
        credit_available_q[b] <= credit_return_q[b] | (credit_taken[b] ? credit_count_q[b] != 7'd1 : credit_count_q[b] != 7'd0);
        if (credit_return_q[b] && !credit_taken[b]) begin
          credit_count_q[b] <= credit_count_q[b] + 7'd1;
        end else if (!credit_return_q[b] && credit_taken[b]) begin
          credit_count_q[b] <= credit_count_q[b] - 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      for (int b = 0; b < 8; b++) begin
        mark_q[b] <= MARK_RESET;
      end
      aging_limit_q <= AGING_RESET;
    end else if (config_take) begin
      for (int b = 0; b < 8; b++) begin
        if (head[FILL].mask[b]) begin
          mark_q[b] <= clamp_mark(head[FILL].data[32*b +: 7]);
        end
      end
      if (head[FILL].mask[8]) begin
        aging_limit_q <= clamp_limit(head[FILL].data[256 +: 4]);
      end
    end
  end

  assign slice_hwm = mark_q;

  function automatic logic [6:0] clamp_mark(logic [6:0] value);
    if (value == 7'd0) begin
      return 7'd1;
    end
    if (value > CREDITS) begin
      return CREDITS;
    end
    return value;
  endfunction

  // A limit of 0 is stored as 1, which it acts as
  function automatic logic [3:0] clamp_limit(logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    return value;
  endfunction

  // ==========================================================================
  // Quiesce for MBIST
  // ==========================================================================

  // Idle needs the registered quiesce of the cycle before, so that it never
  // reports credits counted ahead of the last launch.

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (credit_count_q[b] != CREDITS) begin
        credits_home = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= quiesce_q & credits_home & ~|launch_grant_q;
    end
  end

  assign idle = idle_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  grant_needs_credit : assert property (@(posedge clk) disable iff (reset_local_n !== 1'b1) (credit_taken & ~credit_available_q) == 8'd0);

endmodule
