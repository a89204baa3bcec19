// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv    simulation model of the 64x64 1R1W macro
// ----------------------------------------------------------------------------
// The kit's own model has other port names than the macro's LEF and Liberty,
// so simulation and sign-off use this one. Reads are synchronous on rclk with
// the data 218 ps after the edge in the typical view. A read and a write of
// one word at one edge return the old word. A planted stuck-at-1 bit for MBIST
// tests is selected by +mbist_fault=PART,PART..., where every PART must be
// part of the instance path (for example +mbist_fault=u_slice_3,u_sram_d5);
// bit 0 of every word of that instance then reads as 1.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];
  logic [63:0] fault_mask;

  // Planted fault
  initial begin : find_fault
    string target;
    string path;
    string part;
    int    start;
    int    all_found;
    fault_mask = '0;
    path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", target)) begin
      all_found = 1;
      start = 0;
      for (int i = 0; i <= target.len(); i++) begin
        if (i == target.len() || target[i] == ",") begin
          part = target.substr(start, i - 1);
          if (!contains(path, part)) begin
            all_found = 0;
          end
          start = i + 1;
        end
      end
      if (all_found != 0) begin
        fault_mask = 64'd1;
      end
    end
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | fault_mask;
    end
  end

endmodule
