// Receive-buffer depth filter, allowed credit and block credit in flight.
module csch_overcommit
  import csch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [23:0]                rxbuf_depth,

  // CONFIGURATION
  input  logic [23:0]                bdp,
  input  logic [23:0]                depth_low,
  input  logic [23:0]                depth_high,
  input  logic [3:0]                 filter_shift,

  // PICK EVENTS AND RELEASES
  input  logic                       pick_valid,
  input  logic                       drop_valid,
  input  logic                       done_valid,
  input  logic                       done_made,
  input  logic [NUM_BANKS-1:0]       rel_valid,
  input  logic [NUM_BANKS*INF_W-1:0] rel_amount,

  // READY FLAG AND STATUS
  output logic                       oc_ready,
  output logic [23:0]                filtered_depth,
  output logic [24:0]                allowed_credit,
  output logic [TOTAL_W-1:0]         total_credit
);

  localparam int RELEASE_W = INF_W + 3;   // sum of eight banks
  localparam int LAST_STEP = 10;

  // DEPTH FILTER
  // F + ((D - F) >>> s) is formed as F - (F >> s) + (D >> s), less one when
  // the low s bits of D are below those of F. That is the same value with
  // no carry chain ahead of the shifts. The result lies between F and D and
  // fits in 24 bits.
  logic [23:0] depth;
  logic [23:0] filtered;
  logic [23:0] low_mask;
  logic        depth_below;

  assign low_mask    = ~(24'hFFFFFF << filter_shift);
  assign depth_below = (depth & low_mask) < (filtered & low_mask);

  always_ff @(posedge clk) begin
    depth <= rxbuf_depth;
    if (rst)
      filtered <= 24'd0;
    else
      filtered <= filtered - (filtered >> filter_shift) + (depth >> filter_shift) - {23'd0, depth_below};
  end

  assign filtered_depth = filtered;

  // ALLOWED CREDIT SEQUENCE
  // Step 0 takes a snapshot, steps 1 to 8 give one quotient bit each, the
  // product takes each bit one step later, step 10 forms the allowed value,
  // and the next step 0 loads it.
  logic [3:0] step;
  logic       snapshot;   // step 0
  logic       finish;

  assign finish = step == 4'(LAST_STEP);

  always_ff @(posedge clk) begin
    if (rst | finish) begin
      step     <= 4'd0;
      snapshot <= 1'b1;
    end else begin
      step     <= step + 4'd1;
      snapshot <= 1'b0;
    end
  end

  // SNAPSHOT
  // With DEPTH_HIGH at or below DEPTH_LOW the scale is full whenever the
  // filtered depth reaches DEPTH_HIGH and zero otherwise.
  logic        at_high;
  logic        at_low;
  logic        snapshot_clk;
  logic        full_scale;
  logic        dividing;
  logic [23:0] divisor;
  logic [23:0] bdp_held;
  logic [24:0] allowed;
  logic [31:0] product;

  assign at_high = filtered >= depth_high;
  assign at_low  = filtered <= depth_low;

  csch_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    full_scale <= at_high;
    dividing   <= ~at_high & ~at_low;
    divisor    <= depth_high - depth_low;
    bdp_held   <= bdp;
    if (rst)
      allowed <= 25'd0;
    else
      allowed <= product[24:0];
  end

  assign allowed_credit = allowed;

  // DIVIDER
  logic [23:0] remainder;
  logic [23:0] remainder_doubled;
  logic [24:0] remainder_less;
  logic        quotient_bit;
  logic        quotient_held;

  // The remainder stays below the divisor. When its top bit is set, the
  // doubled value exceeds the divisor.
  assign remainder_doubled = {remainder[22:0], 1'b0};
  assign remainder_less    = {1'b0, remainder_doubled} - {1'b0, divisor};
  assign quotient_bit      = dividing & (remainder[23] | ~remainder_less[24]);

  always_ff @(posedge clk) begin
    if (snapshot)
      remainder <= filtered - depth_low;
    else if (quotient_bit)
      remainder <= remainder_less[23:0];
    else
      remainder <= remainder_doubled;
  end

  always_ff @(posedge clk) begin
    if (snapshot)
      quotient_held <= 1'b0;
    else
      quotient_held <= quotient_bit;
  end

  // MULTIPLIER
  logic [31:0] product_step;
  logic [24:0] product_final;

  assign product_step  = {product[30:0], 1'b0} + (quotient_held ? {8'd0, bdp_held} : 32'd0);
  assign product_final = full_scale ? {1'b0, bdp_held} : {bdp_held, 1'b0} - {1'b0, product[31:8]};

  always_ff @(posedge clk) begin
    if (rst | snapshot)
      product <= 32'd0;
    else if (finish)
      product <= {7'd0, product_final};
    else
      product <= product_step;
  end

  // RELEASE SUM
  // Releases are registered where they arrive and summed in the next cycle.
  // The total sees them two cycles late, which only delays a decrease.
  logic [NUM_BANKS-1:0]       release_valid;
  logic [NUM_BANKS*INF_W-1:0] release_masked;
  logic [RELEASE_W-1:0]       release_total;
  logic [RELEASE_W-1:0]       release_sum;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_release
    logic             amount_clk;
    logic [INF_W-1:0] amount;

    csch_clock_gate u_amount_gate (
      .clk         (clk),
      .enable      (rel_valid[b]),
      .test_enable (scan_en),
      .gclk        (amount_clk)
    );

    always_ff @(posedge amount_clk) begin
      amount <= rel_amount[b*INF_W +: INF_W];
    end

    assign release_masked[b*INF_W +: INF_W] = release_valid[b] ? amount : '0;
  end

  // Adder tree over the eight banks
  logic [INF_W:0]   release_pair [4];
  logic [INF_W+1:0] release_quad [2];

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign release_pair[p] = {1'b0, release_masked[2*p*INF_W +: INF_W]} + {1'b0, release_masked[(2*p+1)*INF_W +: INF_W]};
  end

  assign release_quad[0] = {1'b0, release_pair[0]} + {1'b0, release_pair[1]};
  assign release_quad[1] = {1'b0, release_pair[2]} + {1'b0, release_pair[3]};
  assign release_total   = {1'b0, release_quad[0]} + {1'b0, release_quad[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
      release_sum   <= '0;
    end else begin
      release_valid <= rel_valid;
      release_sum   <= release_total;
    end
  end

  // BLOCK TOTAL
  // A release can reach the total before the grant that it returns has been
  // counted. The total then stops at zero rather than wrap.
  logic               made;
  logic [TOTAL_W-1:0] total;
  logic [TOTAL_W:0]   total_less;
  logic [TOTAL_W:0]   total_made;

  assign made       = done_valid & done_made;
  assign total_less = {1'b0, total} - {{(TOTAL_W+1-RELEASE_W){1'b0}}, release_sum};
  assign total_made = total_less + {{TOTAL_W{1'b0}}, 1'b1};

  always_ff @(posedge clk) begin
    if (rst)
      total <= '0;
    else if (made)
      total <= total_made[TOTAL_W] ? '0 : total_made[TOTAL_W-1:0];
    else
      total <= total_less[TOTAL_W] ? '0 : total_less[TOTAL_W-1:0];
  end

  assign total_credit = total;

  // PIPELINE COUNT AND READY FLAG
  // The headroom is the allowed value that holds next cycle less the total
  // and the picks in the pipeline, all from registers. Drops and unmade
  // results add to it, and the flag leaves out this cycle's release, which
  // only makes it cautious.
  logic               undone;
  logic [3:0]         in_pipeline;
  logic [24:0]        allowed_next;
  logic signed [TOTAL_W+1:0] headroom;
  logic               headroom_sign;
  logic               headroom_zero;
  logic               headroom_one;
  logic               headroom_ones;
  logic               at_least_minus_one;
  logic               at_least_zero;
  logic               at_least_one;
  logic               at_least_two;
  logic               kept_ready;
  logic               taken_ready;

  assign undone       = done_valid & ~done_made;
  assign allowed_next = snapshot ? product[24:0] : allowed;
  assign headroom     = {3'd0, allowed_next} - {2'd0, total} - {{(TOTAL_W-2){1'b0}}, in_pipeline};

  assign headroom_sign      = headroom[TOTAL_W+1];
  assign headroom_zero      = headroom == '0;
  assign headroom_one       = headroom == {{(TOTAL_W+1){1'b0}}, 1'b1};
  assign headroom_ones      = &headroom;
  assign at_least_minus_one = ~headroom_sign | headroom_ones;
  assign at_least_zero      = ~headroom_sign;
  assign at_least_one       = ~headroom_sign & ~headroom_zero;
  assign at_least_two       = ~headroom_sign & ~headroom_zero & ~headroom_one;

  always_comb begin
    case ({drop_valid, undone})
      2'b00: begin
        kept_ready  = at_least_one;
        taken_ready = at_least_two;
      end
      2'b11: begin
        kept_ready  = at_least_minus_one;
        taken_ready = at_least_zero;
      end
      default: begin
        kept_ready  = at_least_zero;
        taken_ready = at_least_one;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pipeline <= 4'd0;
      oc_ready    <= 1'b0;
    end else if (pick_valid) begin
      in_pipeline <= in_pipeline + 4'd1 - {3'd0, drop_valid} - {3'd0, done_valid};
      oc_ready    <= taken_ready;
    end else begin
      in_pipeline <= in_pipeline - {3'd0, drop_valid} - {3'd0, done_valid};
      oc_ready    <= kept_ready;
    end
  end

endmodule
