// Shared sizes and encodings of the credit scheduler.
package csch_pkg;

  // SIZES
  localparam int NUM_SENDERS = 4096;
  localparam int SENDER_W    = 12;
  localparam int NUM_BANKS   = 8;
  localparam int NUM_GROUPS  = 64;
  localparam int CLASS_W     = 4;
  localparam int OUT_W       = 24;   // outstanding request, credit units
  localparam int INF_W       = 16;   // credit in flight
  localparam int CAP_W       = 16;
  localparam int TOTAL_W     = 26;   // block credit in flight

  // SENDER STATE FIELDS (64 bits, two per bank word)
  localparam int ST_OUT_LSB    = 40;
  localparam int ST_INF_LSB    = 24;
  localparam int ST_CAP_LSB    = 8;
  localparam int ST_CLASS_LSB  = 4;
  localparam int ST_LISTED_BIT = 0;  // bank's copy of the sender's bitmap bit

  // MESSAGE TYPES (req_data[63:62])
  localparam logic [1:0] MSG_REQUEST = 2'd0;
  localparam logic [1:0] MSG_RETURN  = 2'd1;
  localparam logic [1:0] MSG_RESET   = 2'd2;

  // REQUEST BUS OPERATIONS (intake to banks)
  localparam logic [2:0] OP_REQUEST = 3'd0;
  localparam logic [2:0] OP_RETURN  = 3'd1;
  localparam logic [2:0] OP_RESET   = 3'd2;
  localparam logic [2:0] OP_CAP     = 3'd3;
  localparam logic [2:0] OP_READ    = 3'd4;

  // GRANT PAYLOAD from the bank, grant_data[63:8]
  localparam int PAYLOAD_W = CLASS_W + SENDER_W + OUT_W + INF_W;  // 56

endpackage
