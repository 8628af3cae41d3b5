// Register port handshake on clk_csr, carried to the core as a request level.
module csch_csr_front (
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CORE SIDE
  output logic        req_level,
  output logic        hold_we,
  output logic [15:2] hold_addr,
  output logic [27:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_hold
);

  // ACKNOWLEDGE CROSSING
  logic ack_sync;

  csch_sync u_ack_sync (
    .clk (clk_csr),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // PORT REQUEST
  logic request;

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      request <= 1'b0;
    else
      request <= csr_req;
  end

  // After a reset the core can still raise the acknowledge of the access that
  // was open, and it can arrive here up to four core cycles and two
  // synchroniser stages later. Starts wait six cycles after the reset to keep
  // such a late acknowledge from completing a new access.
  logic [2:0] settle;

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      settle <= 3'd6;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  // HANDSHAKE
  logic start;
  logic complete;

  assign start    = request & ~csr_ack & ~req_level & ~ack_sync & (settle == 3'd0);
  assign complete = req_level & ack_sync;

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      req_level <= 1'b0;
    else if (start)
      req_level <= 1'b1;
    else if (complete)
      req_level <= 1'b0;
  end

  always_ff @(posedge clk_csr) begin
    if (rst_csr)
      csr_ack <= 1'b0;
    else if (complete)
      csr_ack <= 1'b1;
    else if (~request)
      csr_ack <= 1'b0;
  end

  // ACCESS HOLD
  // The pins are loaded a cycle after csr_req is seen, which is safe because
  // the master keeps them stable until csr_ack.
  logic hold_clk;

  csch_clock_gate u_hold_gate (
    .clk         (clk_csr),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= csr_we;
    hold_addr  <= csr_addr[15:2];
    hold_wdata <= csr_wdata[27:0];
  end

  // READ DATA
  logic read_clk;

  csch_clock_gate u_read_gate (
    .clk         (clk_csr),
    .enable      (rst_csr | (complete & ~hold_we)),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst_csr)
      csr_rdata <= '0;
    else
      csr_rdata <= read_hold;
  end

endmodule
