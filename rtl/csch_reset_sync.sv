// Reset synchroniser giving an active-high synchronous reset.
module csch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  csch_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // In scan mode the pin drives the reset directly, so the tester controls it
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
