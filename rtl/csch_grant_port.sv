// Grant output register and skid buffer beside the east edge.
module csch_grant_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fetch,        // queue read issued this cycle
  input  logic [63:0] fetch_data,   // queue row, the cycle after the read
  output logic        fetch_room,
  output logic        grant_valid,
  output logic [63:0] grant_data,
  input  logic        grant_ready,
  output logic        stat_grant
);

  // OCCUPANCY
  // A read is issued only when the output register, the skid entries and the
  // row still in flight leave a place for it. The decision never waits for
  // grant_ready.
  logic       landing;
  logic [1:0] skid_count;
  logic       skid_empty;
  logic [1:0] held;

  assign skid_empty = skid_count == 2'd0;
  assign held       = {1'b0, grant_valid} + skid_count + {1'b0, landing};
  assign fetch_room = held != 2'd3;

  always_ff @(posedge clk) begin
    if (rst)
      landing <= 1'b0;
    else
      landing <= fetch;
  end

  // HEAD CONTROL
  logic transfer;
  logic head_free;
  logic source_valid;
  logic head_load;
  logic skid_push;
  logic skid_pop;
  logic skid_read;
  logic skid_write;

  assign transfer     = grant_valid & grant_ready;
  assign head_free    = ~grant_valid | grant_ready;
  assign source_valid = ~skid_empty | landing;
  assign head_load    = head_free & source_valid;
  assign skid_pop     = head_free & ~skid_empty;
  assign skid_push    = landing & ~(head_free & skid_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      skid_count  <= 2'd0;
      skid_read   <= 1'b0;
      skid_write  <= 1'b0;
      stat_grant  <= 1'b0;
    end else begin
      grant_valid <= ~head_free | source_valid;
      skid_count  <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_read   <= skid_read ^ skid_pop;
      skid_write  <= skid_write ^ skid_push;
      stat_grant  <= transfer;
    end
  end

  // SKID ENTRIES
  // Every arriving row is written into the free entry, even when the head
  // takes it directly, so that grant_ready reaches no skid data enable.
  logic        first_clk;
  logic        second_clk;
  logic [63:0] first_data;
  logic [63:0] second_data;

  csch_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (landing & ~skid_write),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= fetch_data;
  end

  csch_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (landing & skid_write),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= fetch_data;
  end

  // OUTPUT REGISTER
  logic head_clk;

  csch_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_empty)
      grant_data <= fetch_data;
    else if (skid_read)
      grant_data <= second_data;
    else
      grant_data <= first_data;
  end

endmodule
