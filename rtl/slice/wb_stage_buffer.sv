// ----------------------------------------------------------------------------
// wb_stage_buffer.sv    64-entry staging FIFO in nine macros
// ----------------------------------------------------------------------------
module wb_stage_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_enable,
  input  logic [575:0] write_word,
  input  logic         read_enable,
  output logic [575:0] read_word,
  input  logic         mbist_enable,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [5:0]   mbist_address,
  input  logic         mbist_value
);

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         macro_read_enable;
  logic [5:0]   macro_read_address;
  logic         macro_write_enable;
  logic [5:0]   macro_write_address;
  logic [575:0] macro_write_word;

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 6'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 6'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // MBIST port mux
  assign macro_read_enable   = mbist_enable ? mbist_read    : read_enable;
  assign macro_read_address  = mbist_enable ? mbist_address : read_pointer;
  assign macro_write_enable  = mbist_enable ? mbist_write   : write_enable;
  assign macro_write_address = mbist_enable ? mbist_address : write_pointer;
  assign macro_write_word    = mbist_enable ? {576{mbist_value}} : write_word;

  // Data macros, lanes 2m and 2m+1
  wb_sram_64x64 u_sram_d0 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[63:0]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[63:0])
  );

  wb_sram_64x64 u_sram_d1 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[127:64]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[127:64])
  );

  wb_sram_64x64 u_sram_d2 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[191:128]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[191:128])
  );

  wb_sram_64x64 u_sram_d3 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[255:192]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[255:192])
  );

  wb_sram_64x64 u_sram_d4 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[319:256]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[319:256])
  );

  wb_sram_64x64 u_sram_d5 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[383:320]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[383:320])
  );

  wb_sram_64x64 u_sram_d6 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[447:384]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[447:384])
  );

  wb_sram_64x64 u_sram_d7 (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[511:448]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[511:448])
  );

  // Tag macro
  wb_sram_64x64 u_sram_tag (
    .clk     (clk),
    .rd_en   (macro_read_enable),
    .rd_addr (macro_read_address),
    .rd_data (read_word[575:512]),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_word[575:512])
  );

endmodule
