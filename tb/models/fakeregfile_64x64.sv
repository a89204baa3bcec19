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

// Run-time faults
// A bench plants stuck-at-0 or stuck-at-1 bits with plant(), named by the same
// PART,PART... targets, and removes them all with clear(). Each instance picks
// up a change at its next rclk edge, so its reads carry it from the edge after.
package fakeregfile_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  string       targets[$];
  logic [63:0] stuck_high[$];
  logic [63:0] stuck_low[$];
  int unsigned version = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit targeted(string path, string target);
    int start = 0;
    for (int i = 0; i <= target.len(); i++) begin
      if (i == target.len() || target[i] == ",") begin
        if (!contains(path, target.substr(start, i - 1))) begin
          return 0;
        end
        start = i + 1;
      end
    end
    return 1;
  endfunction

  function automatic void plant(string target, int bit_index, bit value);
    logic [63:0] mask = 64'd1 << bit_index;
    targets.push_back(target);
    stuck_high.push_back(value ? mask : 64'd0);
    stuck_low.push_back(value ? 64'd0 : mask);
    version++;
  endfunction

  function automatic void clear();
    targets.delete();
    stuck_high.delete();
    stuck_low.delete();
    version++;
  endfunction

endpackage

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
  string       path;
  int unsigned planted_version = 0;
  logic [63:0] planted_high = '0;
  logic [63:0] planted_low = '0;

  // Fault of the whole run
  initial begin : find_fault
    string target;
    fault_mask = '0;
    path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", target)) begin
      if (fakeregfile_fault_pkg::targeted(path, target)) begin
        fault_mask = 64'd1;
      end
    end
  end

  // Faults planted at run time
  always @(posedge rclk) begin : follow_planted
    logic [63:0] high;
    logic [63:0] low;
    if (planted_version != fakeregfile_fault_pkg::version) begin
      high = '0;
      low  = '0;
      foreach (fakeregfile_fault_pkg::targets[i]) begin
        if (fakeregfile_fault_pkg::targeted(path, fakeregfile_fault_pkg::targets[i])) begin
          high |= fakeregfile_fault_pkg::stuck_high[i];
          low  |= fakeregfile_fault_pkg::stuck_low[i];
        end
      end
      planted_high    <= high;
      planted_low     <= low;
      planted_version <= fakeregfile_fault_pkg::version;
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] | fault_mask | planted_high) & ~planted_low;
    end
  end

endmodule
