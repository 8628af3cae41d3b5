// Register block, with the register port crossing into the core domain.
module csch_csr
  import csch_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  // REGISTER PORT (clk_csr)
  input  logic                          clk_csr,
  input  logic                          rst_csr,
  input  logic                          csr_req,
  input  logic                          csr_we,
  input  logic [15:0]                   csr_addr,
  input  logic [31:0]                   csr_wdata,
  output logic                          csr_ack,
  output logic [31:0]                   csr_rdata,

  // CORE CLOCK AND RESET
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          init_done,

  // CONFIGURATION
  output logic                          sched_enable,
  output logic [CAP_W-1:0]              default_cap,
  output logic [NUM_CLASSES*8-1:0]      class_weight,
  output logic [NUM_CLASSES*17-1:0]     class_rate,
  output logic [NUM_CLASSES*16-1:0]     class_burst,
  output logic [16:0]                   port_rate,
  output logic [15:0]                   port_burst,
  output logic [23:0]                   bdp,
  output logic [23:0]                   depth_low,
  output logic [23:0]                   depth_high,
  output logic [3:0]                    filter_shift,

  // GROUP CLASS TABLE
  output logic [NUM_GROUPS*CLASS_W-1:0] group_class,
  output logic                          class_map_we,
  output logic [5:0]                    class_map_group,
  output logic [CLASS_W-1:0]            class_map_class,

  // INDIRECT SENDER ACCESS
  output logic                          ind_valid,
  output logic [2:0]                    ind_op,
  output logic [SENDER_W-1:0]           ind_sender,
  output logic [CAP_W-1:0]              ind_data,
  input  logic                          ind_ready,
  input  logic [NUM_BANKS-1:0]          read_valid,
  input  logic [NUM_BANKS*64-1:0]       read_state,

  // STATUS AND STATISTICS
  input  logic [23:0]                   filtered_depth,
  input  logic [24:0]                   allowed_credit,
  input  logic [TOTAL_W-1:0]            total_credit,
  input  logic                          stat_grant,
  input  logic                          stat_request,
  input  logic                          stat_bad_type,
  input  logic [NUM_BANKS-1:0]          stat_clamped
);

  localparam int C = NUM_CLASSES;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_STATUS          = 16'h0004;
  localparam logic [15:0] REG_CTRL            = 16'h0008;
  localparam logic [15:0] REG_DEFAULT_CAP     = 16'h000C;
  localparam logic [15:0] REG_BDP             = 16'h0010;
  localparam logic [15:0] REG_DEPTH_LOW       = 16'h0014;
  localparam logic [15:0] REG_DEPTH_HIGH      = 16'h0018;
  localparam logic [15:0] REG_FILTER_SHIFT    = 16'h001C;
  localparam logic [15:0] REG_PORT_RATE       = 16'h0020;
  localparam logic [15:0] REG_PORT_BURST      = 16'h0024;
  localparam logic [15:0] REG_FILTERED_DEPTH  = 16'h0028;
  localparam logic [15:0] REG_ALLOWED_CREDIT  = 16'h002C;
  localparam logic [15:0] REG_TOTAL_CREDIT    = 16'h0030;
  localparam logic [15:0] REG_STAT_GRANTS     = 16'h0040;
  localparam logic [15:0] REG_STAT_REQUESTS   = 16'h0044;
  localparam logic [15:0] REG_STAT_CLAMPED    = 16'h0048;
  localparam logic [15:0] REG_STAT_BAD_TYPE   = 16'h004C;
  localparam logic [15:0] REG_SENDER_CAP      = 16'h0300;
  localparam logic [15:0] REG_SENDER_SELECT   = 16'h0304;
  localparam logic [15:0] REG_SENDER_STATE_LO = 16'h0308;
  localparam logic [15:0] REG_SENDER_STATE_HI = 16'h030C;

  localparam logic [7:0] PAGE_CLASS = 8'h01;  // 0x0100 + 16c
  localparam logic [7:0] PAGE_GROUP = 8'h02;  // 0x0200 + 4g

  // CLK_CSR FRONT END
  logic        req_level;
  logic        hold_we;
  logic [15:2] hold_addr;
  logic [27:0] hold_wdata;
  logic        ack_level;
  logic [31:0] read_hold;

  csch_csr_front u_front (
    .clk_csr    (clk_csr),
    .rst_csr    (rst_csr),
    .scan_en    (scan_en),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_level  (req_level),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .read_hold  (read_hold)
  );

  // REQUEST CROSSING
  logic req_sync;

  csch_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // ACCESS CAPTURE
  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    ISSUE,
    READ
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          capture_clk;
  logic          access_we;
  logic [15:2]   access_addr;
  logic [27:0]   access_wdata;

  assign start = (state == IDLE) & req_sync & ~ack_level & init_done;

  csch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_we    <= hold_we;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // ADDRESS DECODE
  logic       class_page;
  logic       group_page;
  logic [3:0] class_index;
  logic [5:0] group_index;
  logic       cap_write;
  logic       state_read;
  logic       indirect;

  assign class_page  = (access_addr[15:8] == PAGE_CLASS);
  assign group_page  = (access_addr[15:8] == PAGE_GROUP);
  assign class_index = access_addr[7:4];
  assign group_index = access_addr[7:2];

  assign cap_write  = access_we & (access_addr == REG_SENDER_CAP[15:2]);
  assign state_read = ~access_we & ((access_addr == REG_SENDER_STATE_LO[15:2])
                                   | (access_addr == REG_SENDER_STATE_HI[15:2]));
  assign indirect   = cap_write | state_read;

  // ACCESS SEQUENCE
  logic                 ind_taken;
  logic [2:0]           ind_bank;
  logic                 read_return;
  logic [NUM_BANKS-1:0] read_pending;
  logic                 finish;

  assign ind_taken   = ind_valid & ind_ready;
  assign ind_bank    = ind_sender[2:0];
  assign read_return = (state == READ) & read_valid[ind_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= EXEC;
        end
        EXEC: begin
          if (req_sync & indirect)
            state <= ISSUE;
          else
            state <= IDLE;
        end
        ISSUE: begin
          if (~req_sync)
            state <= IDLE;
          else if (ind_taken & cap_write)
            state <= IDLE;
          else if (ind_taken)
            state <= READ;
        end
        READ: begin
          if (~req_sync | read_return)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // A falling request level before the acknowledge cancels the access
  assign finish = ~rst & req_sync & (((state == EXEC) & ~indirect)
                                     | ((state == ISSUE) & ind_taken & cap_write)
                                     | read_return);

  // The acknowledge level has no core reset. It falls only with the request
  // level, so an access acknowledged before a core reset still completes.
  always_ff @(posedge clk) begin
    ack_level <= req_sync & (ack_level | finish);
  end

  // INDIRECT COMMAND
  logic ind_clk;

  csch_clock_gate u_ind_gate (
    .clk         (clk),
    .enable      ((state == EXEC) & indirect),
    .test_enable (scan_en),
    .gclk        (ind_clk)
  );

  logic [SENDER_W-1:0] sender_select;

  always_ff @(posedge ind_clk) begin
    if (cap_write)
      ind_sender <= access_wdata[27:16];
    else
      ind_sender <= sender_select;
  end

  assign ind_op   = cap_write ? OP_CAP : OP_READ;
  assign ind_data = access_wdata[CAP_W-1:0];

  // A cancelled state read leaves its bank read in flight, and that bank
  // answers in order. A new read of the same bank waits for the stale answer.
  always_ff @(posedge clk) begin
    if (rst)
      ind_valid <= 1'b0;
    else
      ind_valid <= (state == ISSUE) & req_sync & ~ind_taken & (cap_write | ~read_pending[ind_bank]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (ind_taken & state_read & (ind_bank == 3'(b)))
          read_pending[b] <= 1'b1;
        else if (read_valid[b])
          read_pending[b] <= 1'b0;
      end
    end
  end

  // DIRECT WRITES
  logic direct_write;

  assign direct_write = (state == EXEC) & req_sync & access_we;

  always_ff @(posedge clk) begin
    if (rst)
      sched_enable <= 1'b1;
    else if (direct_write & (access_addr == REG_CTRL[15:2]))
      sched_enable <= access_wdata[0];
  end

  csch_csr_field #(.WIDTH(CAP_W), .RESET(16'd64)) u_default_cap (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_DEFAULT_CAP[15:2])),
    .wdata   (access_wdata[CAP_W-1:0]),
    .value   (default_cap)
  );

  csch_csr_field #(.WIDTH(24), .RESET(24'd2048)) u_bdp (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_BDP[15:2])),
    .wdata   (access_wdata[23:0]),
    .value   (bdp)
  );

  csch_csr_field #(.WIDTH(24), .RESET(24'h004000)) u_depth_low (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_DEPTH_LOW[15:2])),
    .wdata   (access_wdata[23:0]),
    .value   (depth_low)
  );

  csch_csr_field #(.WIDTH(24), .RESET(24'h010000)) u_depth_high (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_DEPTH_HIGH[15:2])),
    .wdata   (access_wdata[23:0]),
    .value   (depth_high)
  );

  csch_csr_field #(.WIDTH(4), .RESET(4'd4)) u_filter_shift (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_FILTER_SHIFT[15:2])),
    .wdata   (access_wdata[3:0]),
    .value   (filter_shift)
  );

  csch_csr_field #(.WIDTH(17), .RESET(17'h10000)) u_port_rate (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_PORT_RATE[15:2])),
    .wdata   (access_wdata[16:0]),
    .value   (port_rate)
  );

  csch_csr_field #(.WIDTH(16), .RESET(16'd16)) u_port_burst (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_PORT_BURST[15:2])),
    .wdata   (access_wdata[15:0]),
    .value   (port_burst)
  );

  csch_csr_field #(.WIDTH(SENDER_W), .RESET('0)) u_sender_select (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (direct_write & (access_addr == REG_SENDER_SELECT[15:2])),
    .wdata   (access_wdata[SENDER_W-1:0]),
    .value   (sender_select)
  );

  // CLASS REGISTERS
  for (genvar c = 0; c < C; c++) begin : g_class
    logic class_write;

    assign class_write = direct_write & class_page & (class_index == 4'(c));

    csch_csr_field #(.WIDTH(8), .RESET(8'd1)) u_weight (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (class_write & (access_addr[3:2] == 2'd0)),
      .wdata   (access_wdata[7:0]),
      .value   (class_weight[c*8 +: 8])
    );

    csch_csr_field #(.WIDTH(17), .RESET(17'h10000)) u_rate (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (class_write & (access_addr[3:2] == 2'd1)),
      .wdata   (access_wdata[16:0]),
      .value   (class_rate[c*17 +: 17])
    );

    csch_csr_field #(.WIDTH(16), .RESET(16'd16)) u_burst (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (class_write & (access_addr[3:2] == 2'd2)),
      .wdata   (access_wdata[15:0]),
      .value   (class_burst[c*16 +: 16])
    );
  end

  // GROUP CLASS TABLE
  logic group_write;
  logic group_clk;

  assign group_write = direct_write & group_page & (access_wdata[CLASS_W-1:0] < CLASS_W'(C));

  csch_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_write | rst),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  // Decode the group rather than write a variable part-select. Yosys emits
  // that write as a select with a negative base, which Verilator misplaces.
  always_ff @(posedge group_clk) begin
    if (rst) begin
      group_class <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (group_index == 6'(g))
          group_class[g*CLASS_W +: CLASS_W] <= access_wdata[CLASS_W-1:0];
      end
    end
    class_map_group <= group_index;
    class_map_class <= access_wdata[CLASS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      class_map_we <= 1'b0;
    else
      class_map_we <= group_write;
  end

  // STATISTICS
  // Events are registered first because they come from units across the block
  logic                 grant_event;
  logic                 request_event;
  logic                 bad_type_event;
  logic [NUM_BANKS-1:0] clamped_events;
  logic [3:0]           clamped_count;
  logic [3:0]           stat_step [4];
  logic [31:0]          stat_count [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_event    <= 1'b0;
      request_event  <= 1'b0;
      bad_type_event <= 1'b0;
      clamped_events <= '0;
    end else begin
      grant_event    <= stat_grant;
      request_event  <= stat_request;
      bad_type_event <= stat_bad_type;
      clamped_events <= stat_clamped;
    end
  end

  // The bank count gets its own stage to keep it off the 32-bit adder
  logic [3:0] clamped_sum;

  always_comb begin
    clamped_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      clamped_sum = clamped_sum + {3'd0, clamped_events[b]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      clamped_count <= '0;
    else
      clamped_count <= clamped_sum;
  end

  assign stat_step[0] = {3'd0, grant_event};
  assign stat_step[1] = {3'd0, request_event};
  assign stat_step[2] = clamped_count;
  assign stat_step[3] = {3'd0, bad_type_event};

  for (genvar i = 0; i < 4; i++) begin : g_stat
    logic        stat_clk;
    logic [31:0] count;

    csch_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (stat_step[i] != 4'd0)),
      .test_enable (scan_en),
      .gclk        (stat_clk)
    );

    always_ff @(posedge stat_clk) begin
      if (rst)
        count <= '0;
      else
        count <= count + {28'd0, stat_step[i]};
    end

    assign stat_count[i] = count;
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID[15:2]:             read_value = {16'h4353, 8'(C), 8'h01};
      REG_STATUS[15:2]:         read_value[0] = init_done;
      REG_CTRL[15:2]:           read_value[0] = sched_enable;
      REG_DEFAULT_CAP[15:2]:    read_value[CAP_W-1:0] = default_cap;
      REG_BDP[15:2]:            read_value[23:0] = bdp;
      REG_DEPTH_LOW[15:2]:      read_value[23:0] = depth_low;
      REG_DEPTH_HIGH[15:2]:     read_value[23:0] = depth_high;
      REG_FILTER_SHIFT[15:2]:   read_value[3:0] = filter_shift;
      REG_PORT_RATE[15:2]:      read_value[16:0] = port_rate;
      REG_PORT_BURST[15:2]:     read_value[15:0] = port_burst;
      REG_FILTERED_DEPTH[15:2]: read_value[23:0] = filtered_depth;
      REG_ALLOWED_CREDIT[15:2]: read_value[24:0] = allowed_credit;
      REG_TOTAL_CREDIT[15:2]:   read_value[TOTAL_W-1:0] = total_credit;
      REG_STAT_GRANTS[15:2]:    read_value = stat_count[0];
      REG_STAT_REQUESTS[15:2]:  read_value = stat_count[1];
      REG_STAT_CLAMPED[15:2]:   read_value = stat_count[2];
      REG_STAT_BAD_TYPE[15:2]:  read_value = stat_count[3];
      REG_SENDER_SELECT[15:2]:  read_value[SENDER_W-1:0] = sender_select;
      default: begin
        for (int c = 0; c < C; c++) begin
          if (class_page & (class_index == 4'(c))) begin
            case (access_addr[3:2])
              2'd0:    read_value[7:0] = class_weight[c*8 +: 8];
              2'd1:    read_value[16:0] = class_rate[c*17 +: 17];
              2'd2:    read_value[15:0] = class_burst[c*16 +: 16];
              default: read_value = '0;
            endcase
          end
        end
        if (group_page)
          read_value[CLASS_W-1:0] = group_class[group_index*CLASS_W +: CLASS_W];
      end
    endcase
  end

  // READ HOLD
  // The hold register has no reset. It must keep the data of an access that
  // was acknowledged before a core reset.
  logic        read_clk;
  logic [63:0] bank_word;

  assign bank_word = read_state[ind_bank*64 +: 64];

  csch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish & ~access_we),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == READ)
      read_hold <= access_addr[2] ? bank_word[63:32] : bank_word[31:0];
    else
      read_hold <= read_value;
  end

endmodule
