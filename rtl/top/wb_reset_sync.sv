// ----------------------------------------------------------------------------
// wb_reset_sync.sv    core reset synchronizer and pipeline
// ----------------------------------------------------------------------------
module wb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic synced_n;
  logic pipe_1_n;
  logic pipe_2_n;

  wb_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_n)
  );

  // Pipeline to the spine centre
  always_ff @(posedge clk) begin
    pipe_1_n <= synced_n;
    pipe_2_n <= pipe_1_n;
  end

  assign core_rst_n = pipe_2_n;

endmodule
