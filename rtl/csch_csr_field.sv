// Configuration register behind its own clock gate.
module csch_csr_field #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic field_clk;

  // The gate also opens on reset, because the reset is synchronous
  csch_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | rst),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (rst)
      value <= RESET;
    else
      value <= wdata;
  end

endmodule
