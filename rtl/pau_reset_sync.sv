// Reset synchronizer with test-mode bypass
module pau_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  pau_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synced)
  );

  // In test mode the pin drives the reset directly so the tester controls it.
  assign rst = test_mode ? ~rst_n_pin : ~rst_n_synced;

endmodule
