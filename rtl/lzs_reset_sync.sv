// Reset synchronizer: asynchronous assert, release after two flops, port reset in test
module lzs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  lzs_sync u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // Scan drives the reset straight from the port, so the flops stay controllable
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
