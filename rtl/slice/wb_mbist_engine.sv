// ----------------------------------------------------------------------------
// wb_mbist_engine.sv    March C- engine for the nine buffer macros
// ----------------------------------------------------------------------------
module wb_mbist_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,
  input  logic         start,
  input  logic [575:0] read_data,
  output logic         read_enable,
  output logic         write_enable,
  output logic [5:0]   address,
  output logic         write_value,
  output logic         done,
  output logic [8:0]   fail
);

  // March elements, in order
  localparam logic [2:0] WRITE_ZERO      = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE     = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO     = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE   = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO   = 3'd4;
  localparam logic [2:0] READ_ZERO       = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [5:0] index;
  logic       second;

  logic       write_only;
  logic       read_only;
  logic       descending;
  logic       word_done;
  logic       last_word;
  logic       read_now;
  logic       write_now;
  logic       read_expect;
  logic       read_last;

  logic       compare_valid;
  logic       compare_expect;
  logic       compare_last;
  logic [8:0] mismatch;

  // Operation decode
  // Elements 1 to 4 read a word in one cycle and write it in the next, so a
  // read and a write never meet on one word at one edge.
  assign write_only = element == WRITE_ZERO;
  assign read_only  = element == READ_ZERO;
  assign descending = element == DOWN_ZERO_ONE || element == DOWN_ONE_ZERO;
  assign word_done  = write_only || read_only || second;
  assign last_word  = index == 6'd63;
  assign read_now   = running && !write_only && (read_only || !second);
  assign write_now  = running && !read_only && (write_only || second);

  // Macro ports
  // The operation is registered before it leaves, so the macro pins see only
  // the port mux after a flip-flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= read_now;
      write_enable <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    address     <= descending ? ~index : index;
    write_value <= element == UP_ZERO_ONE || element == DOWN_ZERO_ONE;
    read_expect <= element == UP_ONE_ZERO || element == DOWN_ONE_ZERO;
    read_last   <= read_only && last_word;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (read_only && last_word) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= WRITE_ZERO;
      index   <= 6'd0;
      second  <= 1'b0;
    end else if (running) begin
      second <= !second && !write_only && !read_only;
      if (word_done) begin
        index <= index + 6'd1;
      end
      if (word_done && last_word) begin
        element <= element + 3'd1;
      end
    end
  end

  // Read compare
  // Every background is all zeros or all ones, so a word is checked by one
  // AND or OR reduction instead of a full compare.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
    end else begin
      compare_valid <= read_enable;
      compare_last  <= read_enable && read_last;
    end
  end

  always_ff @(posedge clk) begin
    compare_expect <= read_expect;
  end

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      if (compare_expect) begin
        mismatch[m] = ~&read_data[64*m +: 64];
      end else begin
        mismatch[m] = |read_data[64*m +: 64];
      end
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (compare_last) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      fail <= 9'd0;
    end else if (compare_valid) begin
      fail <= fail | mismatch;
    end
  end

endmodule
