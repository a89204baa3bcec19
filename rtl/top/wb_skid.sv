// ----------------------------------------------------------------------------
// wb_skid.sv    two-entry return-stream skid buffer
// ----------------------------------------------------------------------------
module wb_skid #(
  parameter int WIDTH         = 546,
  parameter int CONTROL_WIDTH = 18
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           reset_ahead_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [WIDTH-1:0]               in_fragment,
  output logic                           head_valid,
  output logic [CONTROL_WIDTH-1:0]       head_control,
  output logic [WIDTH-CONTROL_WIDTH-1:0] head_payload,
  input  logic                           head_pop
);

  localparam int PAYLOAD_WIDTH  = WIDTH - CONTROL_WIDTH;
  localparam int GROUP_WIDTH    = 64;
  localparam int PAYLOAD_GROUPS = (PAYLOAD_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic [WIDTH-1:0]          entry_0;
  logic [WIDTH-1:0]          entry_1;
  logic [1:0]                entry_valid;
  logic [1:0]                entry_valid_next;
  logic                      write_pointer;
  logic                      control_pointer;
  logic [PAYLOAD_GROUPS-1:0] payload_pointer;
  logic                      ready_q;
  logic                      push;
  logic                      load_0;
  logic                      load_1;
  logic                      entry_clk_0;
  logic                      entry_clk_1;

  // Entry clocks
  // The free entry loads the port on every cycle in which ready is high,
  // valid or not. Its gate enable then comes from registers alone, and the
  // port reaches the entry's D pin with no logic in between.
  assign load_0 = ready_q & ~write_pointer;
  assign load_1 = ready_q & write_pointer;

  wb_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (load_0),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_0)
  );

  wb_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (load_1),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_1)
  );

  // Entries
  always_ff @(posedge entry_clk_0) begin
    entry_0 <= in_fragment;
  end

  always_ff @(posedge entry_clk_1) begin
    entry_1 <= in_fragment;
  end

  // Occupancy
  assign push = in_valid & ready_q;

  assign entry_valid_next[0] = (push & ~write_pointer) | (entry_valid[0] & ~(head_pop & ~control_pointer));
  assign entry_valid_next[1] = (push & write_pointer) | (entry_valid[1] & ~(head_pop & control_pointer));

  // Ready falls one edge ahead of the local reset, so that no transfer
  // takes place at the edge at which the buffer is cleared.
  // The read pointer is kept in copies that each select at most 64 head
  // bits, so that arbitration and configuration do not wait on one
  // pointer's fanout. The control copy serves the fields that arbitration
  // reads.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid     <= 2'b00;
      write_pointer   <= 1'b0;
      control_pointer <= 1'b0;
      payload_pointer <= '0;
      ready_q         <= 1'b0;
    end else begin
      entry_valid     <= entry_valid_next;
      write_pointer   <= write_pointer ^ push;
      control_pointer <= control_pointer ^ head_pop;
      payload_pointer <= payload_pointer ^ {PAYLOAD_GROUPS{head_pop}};
      ready_q         <= reset_ahead_n & ~&entry_valid_next;
    end
  end

  assign in_ready = ready_q;

  // Head
  assign head_valid   = |entry_valid;
  assign head_control = control_pointer ? entry_1[WIDTH-1 -: CONTROL_WIDTH] : entry_0[WIDTH-1 -: CONTROL_WIDTH];

  always_comb begin
    for (int i = 0; i < PAYLOAD_WIDTH; i++) begin
      head_payload[i] = payload_pointer[i / GROUP_WIDTH] ? entry_1[i] : entry_0[i];
    end
  end

  // Invariants
  pop_needs_head : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) head_pop |-> head_valid);

endmodule
