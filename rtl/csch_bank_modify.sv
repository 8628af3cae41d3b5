// New sender state for one grant or request operation.
module csch_bank_modify
  import csch_pkg::*;
(
  input  logic [63:0]        state,
  input  logic               grant,
  input  logic [2:0]         op,
  input  logic [OUT_W-1:0]   amount,
  input  logic [CLASS_W-1:0] request_class,
  input  logic [CAP_W-1:0]   default_cap,
  output logic [63:0]        state_after,     // listed bit holds eligibility after
  output logic               made,
  output logic [INF_W-1:0]   released,
  output logic               clamped
);

  // FIELDS
  logic [OUT_W-1:0]   outstanding;
  logic [INF_W-1:0]   inflight;
  logic [CAP_W-1:0]   cap;
  logic [CLASS_W-1:0] class_field;
  logic               listed;

  assign outstanding = state[ST_OUT_LSB +: OUT_W];
  assign inflight    = state[ST_INF_LSB +: INF_W];
  assign cap         = state[ST_CAP_LSB +: CAP_W];
  assign class_field = state[ST_CLASS_LSB +: CLASS_W];
  assign listed      = state[ST_LISTED_BIT];

  // OPERATION
  logic is_request;
  logic is_return;
  logic is_reset;
  logic is_cap;

  assign is_request = ~grant & (op == OP_REQUEST);
  assign is_return  = ~grant & (op == OP_RETURN);
  assign is_reset   = ~grant & (op == OP_RESET);
  assign is_cap     = ~grant & (op == OP_CAP);

  // CAP TESTS
  // Both caps are tested and the result chosen by cap_zero, because the
  // sender's own cap arrives late with the bank word.
  logic               cap_zero;
  logic [INF_W:0]     cap_margin;          // inflight - cap
  logic               below_own;
  logic               next_below_own;
  logic               below_default;
  logic               next_below_default;
  logic               below;
  logic               next_below;          // one more credit stays below the cap
  logic               default_nonzero;
  logic [CAP_W-1:0]   default_less_one;

  assign cap_zero   = (cap == '0);
  assign cap_margin = {1'b0, inflight} - {1'b0, cap};
  assign below_own  = cap_margin[INF_W];

  // inflight + 1 < cap leaves a margin of -2 or less
  assign next_below_own = cap_margin[INF_W] & ~(&cap_margin[INF_W-1:0]);

  assign default_nonzero    = |default_cap;
  assign default_less_one   = default_cap - 1'b1;
  assign below_default      = inflight < default_cap;
  assign next_below_default = default_nonzero & (inflight < default_less_one);

  assign below      = cap_zero ? below_default : below_own;
  assign next_below = cap_zero ? next_below_default : next_below_own;

  // GRANT
  logic               outstanding_nonzero;
  logic               outstanding_above_one;
  logic               grant_eligible;

  assign outstanding_nonzero   = |outstanding;
  assign outstanding_above_one = |outstanding[OUT_W-1:1];
  assign made                  = grant & outstanding_nonzero & below;
  assign grant_eligible        = made & outstanding_above_one & next_below;

  // CREDIT REQUEST
  logic [OUT_W:0]     request_sum;
  logic [OUT_W-1:0]   request_outstanding;
  logic               request_eligible;

  assign request_sum         = {1'b0, outstanding} + {1'b0, amount};
  assign request_outstanding = request_sum[OUT_W] ? '1 : request_sum[OUT_W-1:0];
  assign request_eligible    = (outstanding_nonzero | (|amount)) & below;

  // CREDIT RETURN
  // Eligibility after a return is tested as inflight - amount < cap in signed
  // arithmetic, which also covers a clamped return (nothing left in flight
  // is below any cap but zero), so the clamp does not gate the test.
  localparam int MARGIN_W = OUT_W + 2;

  logic [INF_W-1:0]    return_amount;
  logic                over_return;
  logic [INF_W-1:0]    returned_inflight;
  logic [OUT_W:0]      default_plus_amount;
  logic                returned_below_default;
  logic [MARGIN_W-1:0] margin_sum;
  logic [MARGIN_W-2:0] margin_carry;
  logic [MARGIN_W-1:0] returned_margin;       // inflight - amount - cap
  logic                returned_below;
  logic                return_eligible;

  assign return_amount     = amount[INF_W-1:0];
  assign over_return       = (|amount[OUT_W-1:INF_W]) | (return_amount > inflight);
  assign returned_inflight = inflight - return_amount;

  assign default_plus_amount    = {{(OUT_W-CAP_W+1){1'b0}}, default_cap} + {1'b0, amount};
  assign returned_below_default = default_nonzero & ({{(OUT_W-INF_W+1){1'b0}}, inflight} < default_plus_amount);

  // Carry-save form of the three operands, so the own-cap test costs a
  // single carry chain after the bank word arrives.
  logic [MARGIN_W-1:0] inflight_wide;
  logic [MARGIN_W-1:0] amount_inverted;
  logic [MARGIN_W-1:0] cap_inverted;

  assign inflight_wide   = MARGIN_W'(inflight);
  assign amount_inverted = ~MARGIN_W'(amount);
  assign cap_inverted    = ~MARGIN_W'(cap);
  assign margin_sum      = inflight_wide ^ amount_inverted ^ cap_inverted;
  assign margin_carry    = (inflight_wide[MARGIN_W-2:0] & amount_inverted[MARGIN_W-2:0])
                         | (inflight_wide[MARGIN_W-2:0] & cap_inverted[MARGIN_W-2:0])
                         | (amount_inverted[MARGIN_W-2:0] & cap_inverted[MARGIN_W-2:0]);
  assign returned_margin = margin_sum + {margin_carry, 1'b1} + 1'b1;

  assign returned_below  = cap_zero ? returned_below_default : returned_margin[MARGIN_W-1];
  assign return_eligible = outstanding_nonzero & returned_below;
  assign clamped         = is_return & over_return;
  assign released        = (is_reset | over_return) ? inflight : return_amount;

  // CAP WRITE
  logic [CAP_W-1:0]   new_cap;
  logic               new_below;
  logic               cap_eligible;

  assign new_cap      = amount[CAP_W-1:0];
  assign new_below    = (new_cap == '0) ? below_default : (inflight < new_cap);
  assign cap_eligible = outstanding_nonzero & new_below;

  // NEW STATE
  logic [OUT_W-1:0]   outstanding_after;
  logic [INF_W-1:0]   inflight_after;
  logic [CAP_W-1:0]   cap_after;
  logic [CLASS_W-1:0] class_after;
  logic               eligible_after;

  always_comb begin
    outstanding_after = outstanding;
    inflight_after    = inflight;
    cap_after         = cap;
    class_after       = class_field;
    eligible_after    = listed;
    if (grant) begin
      if (made) begin
        outstanding_after = outstanding - 1'b1;
        inflight_after    = inflight + 1'b1;
      end
      eligible_after = grant_eligible;
    end else if (is_request) begin
      outstanding_after = request_outstanding;
      class_after       = request_class;
      eligible_after    = request_eligible;
    end else if (is_return) begin
      inflight_after = over_return ? '0 : returned_inflight;
      eligible_after = return_eligible;
    end else if (is_reset) begin
      outstanding_after = '0;
      inflight_after    = '0;
      eligible_after    = 1'b0;
    end else if (is_cap) begin
      cap_after      = new_cap;
      eligible_after = cap_eligible;
    end
  end

  assign state_after = {outstanding_after, inflight_after, cap_after, class_after, 3'b000, eligible_after};

endmodule
