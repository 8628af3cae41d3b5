// Class and port token buckets, the output queue and the grant port.
module csch_pacer
  import csch_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // PACING CONFIGURATION
  input  logic [NUM_CLASSES*17-1:0] class_rate,
  input  logic [NUM_CLASSES*16-1:0] class_burst,
  input  logic [16:0]               port_rate,
  input  logic [15:0]               port_burst,

  // PICK EVENTS
  input  logic                      pick_valid,
  input  logic [CLASS_W-1:0]        pick_class,
  input  logic                      drop_valid,
  input  logic [CLASS_W-1:0]        drop_class,
  input  logic                      done_valid,
  input  logic                      done_made,
  input  logic [CLASS_W-1:0]        done_class,
  input  logic [PAYLOAD_W-1:0]      done_payload,

  // READY FLAGS
  output logic [NUM_CLASSES-1:0]    class_ready,
  output logic                      port_ready,
  output logic                      room_ready,

  // GRANT PORT
  output logic                      grant_valid,
  output logic [63:0]               grant_data,
  input  logic                      grant_ready,
  output logic                      stat_grant
);

  localparam int QUEUE_DEPTH = 128;

  logic undone;

  assign undone = done_valid & ~done_made;

  // CLASS BUCKETS
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic       dropped;
    logic       returned;
    logic [1:0] refund;

    assign dropped  = drop_valid & (drop_class == CLASS_W'(c));
    assign returned = undone & (done_class == CLASS_W'(c));
    assign refund   = {1'b0, dropped} + {1'b0, returned};

    csch_token_bucket u_bucket (
      .clk    (clk),
      .rst    (rst),
      .rate   (class_rate[c*17 +: 17]),
      .burst  (class_burst[c*16 +: 16]),
      .refund (refund),
      .take   (pick_valid & (pick_class == CLASS_W'(c))),
      .ready  (class_ready[c])
    );
  end

  // PORT BUCKET
  logic [1:0] port_refund;

  assign port_refund = {1'b0, drop_valid} + {1'b0, undone};

  csch_token_bucket u_port_bucket (
    .clk    (clk),
    .rst    (rst),
    .rate   (port_rate),
    .burst  (port_burst),
    .refund (port_refund),
    .take   (pick_valid),
    .ready  (port_ready)
  );

  // OUTPUT QUEUE
  // The write pointer counts made grants from 0 after reset and serves as the
  // grant sequence number.
  logic        queue_write;
  logic        queue_read;
  logic        fetch_room;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [63:0] queue_data;
  logic        write_clk;
  logic        read_clk;

  assign queue_write = done_valid & done_made;
  assign queue_read  = (write_pointer != read_pointer) & fetch_room;

  csch_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (queue_write | rst),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst)
      write_pointer <= 8'd0;
    else
      write_pointer <= write_pointer + 8'd1;
  end

  csch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (queue_read | rst),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst)
      read_pointer <= 8'd0;
    else
      read_pointer <= read_pointer + 8'd1;
  end

  csch_regfile_128x64 u_queue (
    .clk   (clk),
    .ren   (queue_read),
    .raddr (read_pointer[6:0]),
    .rdata (queue_data),
    .wen   (queue_write),
    .waddr (write_pointer[6:0]),
    .wdata ({done_payload, write_pointer})
  );

  // QUEUE ROOM
  // The backlog counts rows in the queue plus picks still in the pipeline. A
  // pick is allowed only while every one of them can still find a row.
  logic [7:0] backlog;
  logic [7:0] kept_backlog;
  logic [7:0] taken_backlog;

  assign kept_backlog  = backlog - {7'd0, drop_valid} - {7'd0, undone} - {7'd0, queue_read};
  assign taken_backlog = backlog + 8'd1 - {7'd0, drop_valid} - {7'd0, undone} - {7'd0, queue_read};

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog    <= 8'd0;
      room_ready <= 1'b1;
    end else if (pick_valid) begin
      backlog    <= taken_backlog;
      room_ready <= taken_backlog < 8'(QUEUE_DEPTH);
    end else begin
      backlog    <= kept_backlog;
      room_ready <= kept_backlog < 8'(QUEUE_DEPTH);
    end
  end

  // GRANT PORT
  csch_grant_port u_grant_port (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fetch       (queue_read),
    .fetch_data  (queue_data),
    .fetch_room  (fetch_room),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready),
    .stat_grant  (stat_grant)
  );

endmodule
