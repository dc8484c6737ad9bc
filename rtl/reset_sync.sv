// ----------------------------------------------------------------------
// reset_sync.sv: reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan test drives the reset pin straight through
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
