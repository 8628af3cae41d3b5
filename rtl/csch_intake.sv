// Request port, request FIFO and the request bus to the sender-state banks.
module csch_intake
  import csch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          init_done,

  // REQUEST PORT
  input  logic                          req_valid,
  input  logic [63:0]                   req_data,
  output logic                          req_ready,

  // GROUP CLASS TABLE
  input  logic [NUM_GROUPS*CLASS_W-1:0] group_class,

  // INDIRECT COMMANDS FROM THE REGISTERS
  input  logic                          ind_valid,
  input  logic [2:0]                    ind_op,
  input  logic [SENDER_W-1:0]           ind_sender,
  input  logic [CAP_W-1:0]              ind_data,
  output logic                          ind_ready,

  // REQUEST BUS
  output logic [NUM_BANKS-1:0]          bus_valid,
  output logic [2:0]                    bus_op,
  output logic [SENDER_W-1:0]           bus_sender,
  output logic [OUT_W-1:0]              bus_amount,
  output logic [CLASS_W-1:0]            bus_class,
  input  logic [NUM_BANKS-1:0]          bank_room,

  // STATISTICS
  output logic                          stat_request,
  output logic                          stat_bad_type
);

  localparam int DEPTH = 64;

  // PORT REGISTER
  logic                take;
  logic                port_clk;
  logic                port_valid;
  logic [1:0]          port_type;
  logic [SENDER_W-1:0] port_sender;
  logic [OUT_W-1:0]    port_amount;

  assign take = req_valid & req_ready;

  csch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_type   <= req_data[63:62];
    port_sender <= req_data[59:48];
    port_amount <= req_data[OUT_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= take;
  end

  assign stat_request  = port_valid;
  assign stat_bad_type = port_valid & (port_type == 2'd3);

  // DECODE
  logic       fifo_write;
  logic [2:0] port_op;

  assign fifo_write = port_valid & (port_type != 2'd3);

  always_comb begin
    case (port_type)
      MSG_RETURN: port_op = OP_RETURN;
      MSG_RESET:  port_op = OP_RESET;
      default:    port_op = OP_REQUEST;
    endcase
  end

  // REQUEST FIFO
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  count;
  logic        fifo_read;
  logic [63:0] fifo_wdata;
  logic [63:0] fifo_rdata;

  assign fifo_wdata = {25'd0, port_op, port_sender, port_amount};

  csch_regfile_64x64 u_fifo (
    .clk   (clk),
    .ren   (fifo_read),
    .raddr (read_pointer),
    .rdata (fifo_rdata),
    .wen   (fifo_write),
    .waddr (write_pointer),
    .wdata (fifo_wdata),
    .wmask ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (fifo_write)
        write_pointer <= write_pointer + 6'd1;
      if (fifo_read)
        read_pointer <= read_pointer + 6'd1;
      count <= count + {6'd0, fifo_write} - {6'd0, fifo_read};
    end
  end

  // Ready is registered, so it allows for the message in the port register
  // and for one more taken at this edge. Reads are left out of the sum to keep
  // the bank-room path off this register.
  logic [7:0] committed;

  assign committed = {1'b0, count} + {7'd0, port_valid} + {7'd0, req_ready};

  always_ff @(posedge clk) begin
    if (rst)
      req_ready <= 1'b0;
    else
      req_ready <= init_done & (committed < 8'(DEPTH));
  end

  // FIFO HEAD
  // The macro output serves as the head register. It holds while no read is
  // issued, and the next row is read only when the head leaves.
  logic                head_valid;
  logic [2:0]          head_op;
  logic [SENDER_W-1:0] head_sender;
  logic [OUT_W-1:0]    head_amount;
  logic                head_take;

  assign head_op     = fifo_rdata[OUT_W+SENDER_W +: 3];
  assign head_sender = fifo_rdata[OUT_W +: SENDER_W];
  assign head_amount = fifo_rdata[OUT_W-1:0];

  assign fifo_read = (count != 7'd0) & (~head_valid | head_take);

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (fifo_read)
      head_valid <= 1'b1;
    else if (head_take)
      head_valid <= 1'b0;
  end

  // BUS CHOICE
  // An operation stays on the bus until its bank takes it. A new one is loaded
  // only for a bank that shows room, and a waiting indirect command goes first.
  logic                 bus_hold;
  logic                 ind_first;
  logic                 ind_take;
  logic                 bus_load;
  logic [CLASS_W-1:0]   head_class;
  logic [NUM_BANKS-1:0] next_valid;

  assign bus_hold  = |(bus_valid & ~bank_room);
  assign ind_first = ind_valid & bank_room[ind_sender[2:0]];
  assign ind_take  = ~bus_hold & ind_first;
  assign head_take = ~bus_hold & ~ind_first & head_valid & bank_room[head_sender[2:0]];
  assign bus_load  = ind_take | head_take;
  assign ind_ready = ind_take;

  assign head_class = group_class[head_sender[11:6]*CLASS_W +: CLASS_W];

  always_comb begin
    next_valid = '0;
    if (ind_take)
      next_valid[ind_sender[2:0]] = 1'b1;
    else if (head_take)
      next_valid[head_sender[2:0]] = 1'b1;
    else if (bus_hold)
      next_valid = bus_valid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      bus_valid <= '0;
    else
      bus_valid <= next_valid;
  end

  // BUS REGISTERS
  logic bus_clk;

  csch_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (ind_first) begin
      bus_op     <= ind_op;
      bus_sender <= ind_sender;
      bus_amount <= {{(OUT_W-CAP_W){1'b0}}, ind_data};
    end else begin
      bus_op     <= head_op;
      bus_sender <= head_sender;
      bus_amount <= head_amount;
    end
    bus_class <= head_class;
  end

endmodule
