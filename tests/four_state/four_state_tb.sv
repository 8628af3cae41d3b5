// Four-state check that no control output of the RTL is unknown once a reset has settled.
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 0.6025ns;
  localparam realtime CSR_HALF  = 2.5ns;
  localparam int      SETTLE    = 4;        // edges from a reset edge to known outputs
  localparam int      TIMEOUT   = 4000;     // clk_csr cycles for one access

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_STAT_GRANTS   = 16'h0040;
  localparam logic [15:0] ADDR_STAT_REQUESTS = 16'h0044;
  localparam logic [15:0] ADDR_CLASS_WEIGHT1 = 16'h0110;

  // WINDOWS AND OUTPUTS
  localparam int POWER_UP      = 0;
  localparam int CORE_RESET    = 1;
  localparam int AFTER_CORE    = 2;
  localparam int CSR_RESET     = 3;
  localparam int AFTER_CSR     = 4;
  localparam int WINDOWS       = 5;

  localparam int REQ_READY     = 0;
  localparam int GRANT_VALID   = 1;
  localparam int SCAN_OUT      = 2;
  localparam int CSR_ACK       = 3;
  localparam int GRANT_DATA    = 4;
  localparam int CSR_RDATA     = 5;
  localparam int OUTPUTS       = 6;

  // DUT PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        req_valid;
  logic [63:0] req_data;
  logic        req_ready;
  logic        grant_valid;
  logic [63:0] grant_data;
  logic        grant_ready;
  logic [23:0] rxbuf_depth;
  logic        clk_csr;
  logic        rst_csr_n;
  logic        csr_req;
  logic        csr_we;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  csch dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready),
    .rxbuf_depth (rxbuf_depth),
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata)
  );

  // CLOCKS
  initial clk_core = 1'b0;
  always #CORE_HALF clk_core = ~clk_core;

  initial clk_csr = 1'b0;
  always #CSR_HALF clk_csr = ~clk_csr;

  // BENCH STATE
  int      window;
  int      core_wait;                       // core edges left before checking
  int      csr_wait;                        // clk_csr edges left before checking
  int      seen [WINDOWS][OUTPUTS];
  int      unknown [WINDOWS][OUTPUTS];
  realtime first_unknown [WINDOWS][OUTPUTS];
  int      misses;
  bit      traffic;
  int      sender;
  longint  core_cycle;
  longint  grants;
  longint  requests;

  function automatic string window_name(int index);
    case (index)
      POWER_UP:   return "after power-up reset";
      CORE_RESET: return "during core reset";
      AFTER_CORE: return "after core reset";
      CSR_RESET:  return "during register reset";
      default:    return "after register reset";
    endcase
  endfunction

  function automatic string output_name(int index);
    case (index)
      REQ_READY:   return "req_ready";
      GRANT_VALID: return "grant_valid";
      SCAN_OUT:    return "scan_out";
      CSR_ACK:     return "csr_ack";
      GRANT_DATA:  return "grant_data";
      default:     return "csr_rdata";
    endcase
  endfunction

  task automatic note(int index, bit known);
    seen[window][index]++;
    if (!known) begin
      if (unknown[window][index] == 0)
        first_unknown[window][index] = $realtime;
      unknown[window][index]++;
    end
  endtask

  // CORE-SIDE CHECKS
  always @(negedge clk_core) begin
    if (core_wait > 0) begin
      core_wait--;
    end
    else begin
      note(REQ_READY, !$isunknown(req_ready));
      note(GRANT_VALID, !$isunknown(grant_valid));
      note(SCAN_OUT, !$isunknown(scan_out));
      if (grant_valid === 1'b1)
        note(GRANT_DATA, !$isunknown(grant_data));
    end
  end

  // REGISTER-SIDE CHECKS
  always @(negedge clk_csr) begin
    if (csr_wait > 0) begin
      csr_wait--;
    end
    else begin
      note(CSR_ACK, !$isunknown(csr_ack));
      if (csr_ack === 1'b1)
        note(CSR_RDATA, !$isunknown(csr_rdata));
    end
  end

  // START UNKNOWN
  // Control outputs must still be unknown one edge into the power-up reset,
  // before its synchroniser has passed it on. A known value there means that
  // something presets registers and would hide the faults sought here.
  bit start_unknown = 1'b1;

  initial begin
    @(negedge clk_core);
    start_unknown &= $isunknown(req_ready) && $isunknown(grant_valid);
    @(negedge clk_csr);
    start_unknown &= $isunknown(csr_ack);
  end

  // REQUEST AND GRANT TRAFFIC
  // Credit requests of two units walk through the senders, so that every bank
  // sees updates and grants. grant_ready drops one cycle in four to use the
  // skid entries.
  always @(posedge clk_core) begin
    core_cycle++;
    if (grant_valid === 1'b1 && grant_ready === 1'b1)
      grants++;
    if (req_valid === 1'b1 && req_ready === 1'b1)
      requests++;
    if (req_valid !== 1'b1 || req_ready === 1'b1) begin
      if (traffic) begin
        req_valid <= 1'b1;
        req_data  <= {2'd0, 2'd0, 12'(sender), 24'd0, 24'd2};
        sender    = (sender + 37) % 4096;
      end
      else begin
        req_valid <= 1'b0;
        req_data  <= '0;
      end
    end
    grant_ready <= core_cycle % 4 != 0;
  end

  // REGISTER ACCESS
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int count;
    count = 0;
    while (csr_ack !== 1'b0) begin
      @(posedge clk_csr);
      count++;
      if (count > TIMEOUT) begin
        $display("MISS  register port never idle before %04x", address);
        misses++;
        return;
      end
    end
    csr_req   <= 1'b1;
    csr_we    <= write;
    csr_addr  <= address;
    csr_wdata <= data;
    count = 0;
    do begin
      @(posedge clk_csr);
      count++;
      if (count > TIMEOUT) begin
        $display("MISS  no acknowledge for %04x at %0t", address, $realtime);
        misses++;
        csr_req <= 1'b0;
        return;
      end
    end while (csr_ack !== 1'b1);
    value = csr_rdata;
    csr_req <= 1'b0;
    @(posedge clk_csr);
  endtask

  task automatic wait_init(string label);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      csr_access(1'b0, ADDR_STATUS, '0, status);
      if (status[0] === 1'b1)
        return;
      repeat (20) @(posedge clk_csr);
    end
    $display("MISS  STATUS never shows initialisation done %s", label);
    misses++;
  endtask

  // Counts the grants and requests of a stretch of traffic
  task automatic run_traffic(int cycles, string label);
    longint grants_before;
    longint requests_before;
    grants_before = grants;
    requests_before = requests;
    repeat (cycles) @(posedge clk_core);
    $display("      %0d grants and %0d requests in %0d core cycles %s", grants - grants_before,
             requests - requests_before, cycles, label);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    realtime     stop_time;

    rst_core_n  = 1'b0;
    rst_csr_n   = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    req_valid   = 1'b0;
    req_data    = '0;
    grant_ready = 1'b1;
    rxbuf_depth = 24'h001000;
    csr_req     = 1'b0;
    csr_we      = 1'b0;
    csr_addr    = '0;
    csr_wdata   = '0;
    traffic     = 1'b0;
    sender      = 0;
    misses      = 0;
    window      = POWER_UP;
    core_wait   = 1 << 30;
    csr_wait    = 1 << 30;

    // Both resets from power-up, released together between edges
    repeat (8) @(posedge clk_csr);
    #1ns;
    rst_core_n = 1'b1;
    rst_csr_n  = 1'b1;
    @(posedge clk_core);
    core_wait = SETTLE;
    @(posedge clk_csr);
    csr_wait = SETTLE;
    wait_init("after power-up");
    csr_access(1'b0, ADDR_ID, '0, value);
    csr_access(1'b1, ADDR_CLASS_WEIGHT1, 32'd3, value);
    traffic = 1'b1;
    run_traffic(600, "after power-up");

    // Core reset alone, in traffic and with a register read open
    fork
      csr_access(1'b0, ADDR_STAT_GRANTS, '0, value);
    join_none
    repeat (2) @(posedge clk_csr);
    @(negedge clk_core);
    window     = CORE_RESET;
    core_wait  = SETTLE;
    rst_core_n = 1'b0;
    repeat (12) @(posedge clk_core);
    @(negedge clk_core);
    window     = AFTER_CORE;
    rst_core_n = 1'b1;
    wait fork;
    wait_init("after the core reset");
    run_traffic(600, "after the core reset");

    // Register reset alone, with an access open. The next access starts on
    // the first edge after the release.
    @(posedge clk_csr);
    csr_req   <= 1'b1;
    csr_we    <= 1'b0;
    csr_addr  <= ADDR_STAT_REQUESTS;
    csr_wdata <= '0;
    repeat (3) @(posedge clk_csr);
    #1ns;
    window    = CSR_RESET;
    csr_wait  = SETTLE;
    rst_csr_n = 1'b0;
    @(posedge clk_csr);
    csr_req <= 1'b0;
    repeat (5) @(posedge clk_csr);
    #1ns;
    window    = AFTER_CSR;
    rst_csr_n = 1'b1;
    csr_access(1'b0, ADDR_STAT_GRANTS, '0, value);
    csr_access(1'b0, ADDR_ID, '0, value);
    run_traffic(300, "after the register reset");

    // Drain, then report
    traffic = 1'b0;
    repeat (200) @(posedge clk_core);
    report_windows();
    $finish;
  end

  // WATCHDOG
  initial begin
    #40us;
    $display("MISS  watchdog: the sequence did not finish by %0t", $realtime);
    misses++;
    report_windows();
    $finish;
  end

  // REPORT
  // Every window must have checked each control output. The windows after a
  // release must also have seen grants and acknowledges, or the data outputs
  // went unchecked there.
  task automatic report_windows();
    string counts;
    bit    window_ok;
    if (start_unknown) begin
      $display("ok    power-up: req_ready, grant_valid and csr_ack start unknown");
    end
    else begin
      $display("MISS  power-up: req_ready, grant_valid or csr_ack known before the resets reached them");
      misses++;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      window_ok = 1;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (unknown[w][o] > 0) begin
          $display("MISS  %s: %s unknown on %0d of %0d checks, first at %0.3f ns", window_name(w),
                   output_name(o), unknown[w][o], seen[w][o], first_unknown[w][o]);
          misses++;
          window_ok = 0;
        end
        else if (seen[w][o] == 0 && (o < GRANT_DATA || w == POWER_UP || w == AFTER_CORE || w == AFTER_CSR)) begin
          $display("MISS  %s: %s never checked", window_name(w), output_name(o));
          misses++;
          window_ok = 0;
        end
      end
      if (window_ok) begin
        counts = $sformatf("req_ready, grant_valid, scan_out on %0d core edges, csr_ack on %0d register edges, ",
                           seen[w][REQ_READY], seen[w][CSR_ACK]);
        counts = {counts, $sformatf("grant_data on %0d, csr_rdata on %0d", seen[w][GRANT_DATA], seen[w][CSR_RDATA])};
        $display("ok    %s: known (%s)", window_name(w), counts);
      end
    end
    if (misses > 0)
      $display("FOUR-STATE CHECK FAIL: %0d misses", misses);
    else
      $display("FOUR-STATE CHECK PASS");
  endtask

endmodule
