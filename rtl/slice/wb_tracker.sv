// ----------------------------------------------------------------------------
// wb_tracker.sv    register completion tracker and release
// ----------------------------------------------------------------------------
module wb_tracker #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        load_valid,
  input  logic [11:0] load_addr,
  input  logic [2:0]  load_bank,
  output logic        release_valid,
  output logic [5:0]  release_warp,
  output logic [7:0]  release_reg,
  output logic        overflow
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;
  localparam int SPAN   = 16;
  localparam int COPIES = (ENTRIES + SPAN - 1) / SPAN;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_half;
  logic [10:0]        entry_key [ENTRIES];

  logic               write_valid;
  logic [10:0]        write_key;
  logic [2:0]         write_bank;
  logic [11:0]        addr_copy [COPIES];
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] other_half;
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

  // Lookup register
  // It loads at the edge of the bank-write register. Every span of 16 entries
  // compares against its own copy of the address, to keep the fan-out of one
  // flip-flop low on the one-cycle update.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_key  <= load_addr[11:1];
    write_bank <= load_bank;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      addr_copy[c] <= load_addr;
    end
  end

  // Lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = entry_valid[i] && entry_key[i] == addr_copy[i / SPAN][11:1];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      other_half[i] = entry_half[i] ^ addr_copy[i / SPAN][0];
    end
  end

  assign found     = |hit;
  assign completes = |(hit & other_half);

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

  // The lowest free entry takes every key presented, found or not. Its old
  // contents are free, so this keeps the key compare off the enables of the
  // wide key registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_valid && pick[i]) begin
        entry_key[i]  <= addr_copy[i / SPAN][11:1];
        entry_half[i] <= addr_copy[i / SPAN][0];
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
    release_warp <= {write_key[10:7], write_bank[2:1]};
    release_reg  <= {write_key[6:0], write_bank[0]};
  end

  // Overflow flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
    end else if (write_valid && !found && !any_free) begin
      overflow <= 1'b1;
    end
  end

endmodule
