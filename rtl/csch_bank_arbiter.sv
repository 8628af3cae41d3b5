// Port arbiter of one sender-state bank.
(* keep_hierarchy *)
module csch_bank_arbiter (
  // Clock, reset and queue count are unused by this rule. They stay as ports
  // so that a rule with its own state can replace it without a bank change.
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] queue_count,
  input  logic       held,            // grant displaced last cycle, reads now
  input  logic       grant,           // grant command in G2
  input  logic       write_pending,   // write buffer not empty
  input  logic       request_ready,   // queue head may start
  output logic       grant_read,
  output logic       grant_displace,  // G2 grant moves to the next cycle
  output logic       buffer_write,
  output logic       request_start
);

  // GRANT READ FIRST, THEN BUFFERED WRITE, THEN REQUEST
  assign grant_read     = grant;
  assign grant_displace = 1'b0;
  assign buffer_write   = write_pending & ~held & ~grant;
  assign request_start  = request_ready & ~held & ~grant & ~write_pending;

endmodule
