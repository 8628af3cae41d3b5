// Token bucket of one class or of the port, counted in 1/65,536 credit.
module csch_token_bucket (
  input  logic        clk,
  input  logic        rst,
  input  logic [16:0] rate,
  input  logic [15:0] burst,
  input  logic [1:0]  refund,   // charges given back this cycle
  input  logic        take,     // pick of this cycle, arrives late
  output logic        ready
);

  logic [15:0] whole;
  logic [15:0] fraction;

  // REFILL
  logic [15:0] rate_fraction;
  logic [16:0] fraction_sum;
  logic        refill;

  assign rate_fraction = rate[16] ? 16'd0 : rate[15:0];
  assign fraction_sum  = {1'b0, fraction} + {1'b0, rate_fraction};
  assign refill        = fraction_sum[16] | rate[16];

  // CANDIDATE FLAGS
  // The whole part moves by refill + refund - take, which is -1 to +3. The
  // flags of all five outcomes come from the registers alone, so the refund
  // and the pick only select among them late in the cycle. A level at or
  // above the burst is clamped to exactly the burst.
  logic signed [17:0] excess;
  logic               burst_nonzero;
  logic               offset_full  [5];
  logic               offset_ready [5];

  assign excess        = {2'b00, whole} - {2'b00, burst};
  assign burst_nonzero = burst != 16'd0;

  for (genvar k = 0; k < 5; k++) begin : g_offset
    localparam logic signed [17:0] LIMIT = 18'(1 - k);

    logic nonzero;

    if (k == 0) begin : g_less
      assign nonzero = whole != 16'd1;
    end else if (k == 1) begin : g_same
      assign nonzero = whole != 16'd0;
    end else begin : g_more
      assign nonzero = 1'b1;
    end

    assign offset_full[k]  = excess >= LIMIT;
    assign offset_ready[k] = offset_full[k] ? burst_nonzero : nonzero;
  end

  // Choice j is the outcome for refund - take = j - 1
  logic choice_full  [4];
  logic choice_ready [4];

  for (genvar j = 0; j < 4; j++) begin : g_choice
    assign choice_full[j]  = refill ? offset_full[j+1] : offset_full[j];
    assign choice_ready[j] = refill ? offset_ready[j+1] : offset_ready[j];
  end

  logic kept_full;
  logic taken_full;
  logic kept_ready;
  logic taken_ready;

  always_comb begin
    case (refund)
      2'd0: begin
        kept_full   = choice_full[1];
        kept_ready  = choice_ready[1];
        taken_full  = choice_full[0];
        taken_ready = choice_ready[0];
      end
      2'd1: begin
        kept_full   = choice_full[2];
        kept_ready  = choice_ready[2];
        taken_full  = choice_full[1];
        taken_ready = choice_ready[1];
      end
      default: begin
        kept_full   = choice_full[3];
        kept_ready  = choice_ready[3];
        taken_full  = choice_full[2];
        taken_ready = choice_ready[2];
      end
    endcase
  end

  // NEXT WHOLE PART
  logic [1:0]  kept_step;
  logic [15:0] kept_sum;
  logic [15:0] taken_sum;
  logic [15:0] kept_whole;
  logic [15:0] taken_whole;

  assign kept_step   = {1'b0, refill} + refund;
  assign kept_sum    = whole + {14'd0, kept_step};
  assign taken_sum   = whole + {14'd0, kept_step} - 16'd1;
  assign kept_whole  = kept_full ? burst : kept_sum;
  assign taken_whole = taken_full ? burst : taken_sum;

  // LEVEL AND READY FLAG
  // Reset loads the largest level and the first cycle clamps it to the burst,
  // because the burst register leaves its own reset at the same edge. The flag
  // stays low in that cycle so that no pick sees the unclamped level.
  always_ff @(posedge clk) begin
    if (rst) begin
      whole    <= 16'hFFFF;
      fraction <= 16'd0;
      ready    <= 1'b0;
    end else if (take) begin
      whole    <= taken_whole;
      fraction <= taken_full ? 16'd0 : fraction_sum[15:0];
      ready    <= taken_ready;
    end else begin
      whole    <= kept_whole;
      fraction <= kept_full ? 16'd0 : fraction_sum[15:0];
      ready    <= kept_ready;
    end
  end

endmodule
