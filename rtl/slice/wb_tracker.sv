// ----------------------------------------------------------------------------
// wb_tracker.sv    register completion tracker and release
// ----------------------------------------------------------------------------
module wb_tracker #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic [11:0] write_addr,
  input  logic [2:0]  write_bank,
  output logic        release_valid,
  output logic [5:0]  release_warp,
  output logic [7:0]  release_reg,
  output logic        overflow
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_half;
  logic [10:0]        entry_key [ENTRIES];

  logic [10:0]        key;
  logic               half;
  logic [ENTRIES-1:0] hit;
  logic               found;
  logic               completes;
  logic [PADDED-1:0]  free;
  logic [GROUPS-1:0]  group_free;
  logic [GROUPS-1:0]  group_first;
  logic [PADDED-1:0]  first_in_group;
  logic [ENTRIES-1:0] pick;
  logic               any_free;
  logic               release_now;
  logic               allocate;

  assign key  = write_addr[11:1];
  assign half = write_addr[0];

  // Lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = entry_valid[i] && entry_key[i] == key;
    end
  end

  assign found     = |hit;
  assign completes = |(hit & (entry_half ^ {ENTRIES{half}}));

  // Lowest free entry
  // The pick is split into groups of eight so that its depth does not grow
  // with the entry count; it runs beside the key compare.
  assign free = {{(PADDED - ENTRIES){1'b0}}, ~entry_valid};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free[GROUP*g +: GROUP];
    end
  end

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_free[g] & ~lower;
      lower          = lower | group_free[g];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic lower;
      lower = 1'b0;
      for (int j = 0; j < GROUP; j++) begin
        first_in_group[GROUP*g + j] = free[GROUP*g + j] & ~lower;
        lower                       = lower | free[GROUP*g + j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = group_first[i / GROUP] & first_in_group[i];
    end
  end

  assign any_free    = |group_free;
  assign release_now = write_valid & completes;
  assign allocate    = write_valid & ~found & any_free;

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
      end else if (release_now && hit[i]) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate && pick[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && pick[i]) begin
        entry_key[i]  <= key;
        entry_half[i] <= half;
      end
    end
  end

  // Release register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    release_warp <= {write_addr[11:8], write_bank[2:1]};
    release_reg  <= {write_addr[7:1], write_bank[0]};
  end

  // Overflow flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
    end else if (write_valid && !found && !any_free) begin
      overflow <= 1'b1;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(reset_n) && write_valid |-> $onehot0(hit));

endmodule
