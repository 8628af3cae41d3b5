module csch_tb;

  import csch_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_STATUS         = 16'h0004;
  localparam logic [15:0] ADDR_CTRL           = 16'h0008;
  localparam logic [15:0] ADDR_DEFAULT_CAP    = 16'h000C;
  localparam logic [15:0] ADDR_BDP            = 16'h0010;
  localparam logic [15:0] ADDR_DEPTH_LOW      = 16'h0014;
  localparam logic [15:0] ADDR_DEPTH_HIGH     = 16'h0018;
  localparam logic [15:0] ADDR_FILTER_SHIFT   = 16'h001C;
  localparam logic [15:0] ADDR_PORT_RATE      = 16'h0020;
  localparam logic [15:0] ADDR_PORT_BURST     = 16'h0024;
  localparam logic [15:0] ADDR_FILTERED_DEPTH = 16'h0028;
  localparam logic [15:0] ADDR_ALLOWED_CREDIT = 16'h002C;
  localparam logic [15:0] ADDR_TOTAL_CREDIT   = 16'h0030;
  localparam logic [15:0] ADDR_STAT_GRANTS    = 16'h0040;
  localparam logic [15:0] ADDR_STAT_REQUESTS  = 16'h0044;
  localparam logic [15:0] ADDR_STAT_CLAMPED   = 16'h0048;
  localparam logic [15:0] ADDR_STAT_BAD_TYPE  = 16'h004C;
  localparam logic [15:0] ADDR_SENDER_CAP     = 16'h0300;
  localparam logic [15:0] ADDR_SENDER_SELECT  = 16'h0304;
  localparam logic [15:0] ADDR_STATE_LO       = 16'h0308;
  localparam logic [15:0] ADDR_STATE_HI       = 16'h030C;

  // MESSAGE TYPES
  localparam int MSG_REQUEST = 0;
  localparam int MSG_RETURN  = 1;
  localparam int MSG_RESET   = 2;
  localparam int MSG_BAD     = 3;

  localparam int RING_SIZE   = 4096;
  localparam int INIT_CYCLES = 260;
  localparam int CSR_TIMEOUT = 4000;      // clk_csr cycles

  typedef enum int {
    RETURN_NONE,
    RETURN_EACH,
    RETURN_PACKET
  } return_mode_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_PATTERN
  } ready_mode_t;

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

  // BENCH STATE
  scheduler_model model;
  string        test_name;
  int           errors;
  int           max_errors;
  int           num_classes;
  real          core_period;
  real          core_high;
  longint       cycle;
  longint       cycle_limit;
  event         core_tick;
  event         csr_tick;

  // core reset tracking
  int           reset_edges;
  int           release_edges;
  bit           core_judging;
  realtime      core_release_time;
  bit           grant_stalled;
  logic [63:0]  grant_stalled_data;

  // request source
  logic [63:0]  send_queue[$];
  logic [63:0]  ring[RING_SIZE][$];
  int           ring_count;
  bit           request_pause;
  int           request_gap_percent;
  bit           flood_enable;
  int           flood_senders[$];
  bit           background_enable;
  int           background_percent;
  int           background_senders[$];
  int unsigned  background_state;    // own generator, so other random draws leave the pattern alone
  longint       messages_taken[4];

  // remote senders
  return_mode_t return_mode;
  int           return_delay_min;
  int           return_delay_max;
  int           packet_size;
  int           packet_count[NUM_SENDERS];
  int           remote_unreturned[NUM_SENDERS];

  // grant sink
  ready_mode_t  ready_mode;
  int           ready_percent;
  int           ready_on;
  int           ready_off;
  int           depth_mode;
  logic [23:0]  depth_value;

  // grant statistics
  longint       port_grants;
  longint       last_port_grant;
  longint       sender_grants[NUM_SENDERS];
  longint       last_grant[NUM_SENDERS];
  longint       class_count[MAX_CLASSES];
  bit           log_enable;
  longint       class_times[MAX_CLASSES][$];
  longint       port_times[$];

  // directed checks
  int           lone_sender;
  int           lone_max_gap;
  int           lone_min_gap;
  int           watch_sender;
  longint       watch_limit;
  longint       watch_since;
  longint       watch_worst;
  bit           sweep_enable;
  bit           oc_check;
  longint       oc_base;
  longint       oc_limit;
  longint       oc_grants;
  longint       oc_returns;
  longint       oc_worst;
  bit           change_count;
  int unsigned  change_cap;
  longint       changes;
  longint       bank_grants[MAX_CLASSES][8];

  // class and sender bounds
  int           bound_senders[$];
  int           bound_classes[$];
  longint       class_limit;
  longint       sender_limit[MAX_CLASSES];
  longint       class_mark[MAX_CLASSES];
  longint       class_seen[MAX_CLASSES];
  longint       sender_mark[NUM_SENDERS];
  longint       sender_seen[NUM_SENDERS];
  bit           class_failed;
  bit           sender_failed;
  longint       class_worst;
  int           class_worst_class;
  longint       sender_worst;
  int           sender_worst_sender;
  longint       sender_worst_limit;

  // grant gaps
  bit           gap_enable;
  bit           gap_watched[NUM_SENDERS];
  int           gap_senders[$];
  longint       gap_limit;
  longint       gap_mark[NUM_SENDERS];
  longint       gap_worst;

  // register port
  int           csr_reset_edges;
  int           csr_release_edges;
  bit           csr_judging;
  bit           csr_abort;
  bit           ack_previous;
  logic [31:0]  rdata_previous;
  bit           fork_done;
  logic [31:0]  fork_value;
  bit           fork_busy;
  bit           fork_write;
  logic [15:0]  fork_address;
  logic [31:0]  fork_data;
  bit           access_acked;
  realtime      ack_time;

  // REPORTING
  function void fail(string text);
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors == max_errors) begin
      $display("BENCH FAIL [%s] too many errors, stopping", test_name);
      $finish;
    end
  endfunction

  function void note(string text);
    $display("[%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  // MESSAGES
  function automatic logic [63:0] message(int kind, int sender, longint amount);
    logic [63:0] value;
    value = '0;
    value[63:62] = kind[1:0];
    value[59:48] = sender[11:0];
    value[23:0] = amount[23:0];
    return value;
  endfunction

  function void send(int kind, int sender, longint amount);
    send_queue.push_back(message(kind, sender, amount));
  endfunction

  function void schedule(logic [63:0] value, int delay);
    ring[(cycle + delay) % RING_SIZE].push_back(value);
    ring_count++;
  endfunction

  function void clear_traffic();
    send_queue.delete();
    for (int i = 0; i < RING_SIZE; i++)
      ring[i].delete();
    ring_count = 0;
    return_mode = RETURN_NONE;
    flood_enable = 0;
    background_enable = 0;
  endfunction

  // xorshift32
  function int unsigned background_next();
    background_state ^= background_state << 13;
    background_state ^= background_state >> 17;
    background_state ^= background_state << 5;
    return background_state;
  endfunction

  // CLOCKS
  initial begin
    core_period = 1.205;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    clk_core = 1'b0;
    forever begin
      #((core_period - core_high) * 1ns);
      clk_core = 1'b1;
      #(core_high * 1ns);
      clk_core = 1'b0;
    end
  end

  // The register clock starts at an odd offset to the core clock
  initial begin
    clk_csr = 1'b0;
    #1.37ns;
    forever begin
      clk_csr = 1'b1;
      #2.5ns;
      clk_csr = 1'b0;
      #2.5ns;
    end
  end

  // GRANT HANDLING
  function void handle_grant(logic [63:0] grant);
    string  text;
    int     sender;
    int     group_class;
    longint gap;
    sender = int'(grant[59:48]);
    group_class = model.group_class[sender >> 6];

    text = model.check_grant(grant);
    if (text != "")
      fail($sformatf("grant %016x: %s", grant, text));

    port_grants++;
    last_port_grant = cycle;
    sender_grants[sender]++;
    class_count[group_class]++;
    bank_grants[group_class][sender % 8]++;
    gap = cycle - last_grant[sender];
    last_grant[sender] = cycle;
    if (log_enable) begin
      class_times[group_class].push_back(cycle);
      port_times.push_back(cycle);
    end

    // lone sender
    if (sender == lone_sender && sender_grants[sender] > 1) begin
      if (gap > lone_max_gap)
        lone_max_gap = int'(gap);
      if (gap < lone_min_gap)
        lone_min_gap = int'(gap);
      if (gap > 7)
        fail($sformatf("lone sender %0d re-granted after %0d cycles", sender, gap));
    end

    // watched sender
    if (watch_sender >= 0 && group_class == model.group_class[watch_sender >> 6]) begin
      if (sender == watch_sender)
        watch_since = 0;
      else
        watch_since++;
      if (watch_since > watch_worst)
        watch_worst = watch_since;
      if (watch_since == watch_limit + 1)
        fail($sformatf("sender %0d not granted in %0d grants of its class", watch_sender, watch_since));
    end

    // overcommit
    if (oc_check) begin
      oc_grants++;
      if (oc_base + oc_grants - oc_returns > oc_worst)
        oc_worst = oc_base + oc_grants - oc_returns;
      if (oc_base + oc_grants - oc_returns > oc_limit)
        fail($sformatf("credit in flight at least %0d after a grant, allowed %0d",
                       oc_base + oc_grants - oc_returns, oc_limit));
    end

    if (change_count && (grant[23:8] >= change_cap || grant[47:24] == 0))
      changes++;

    // grant gap
    if (gap_enable && gap_watched[sender]) begin
      if (cycle - gap_mark[sender] > gap_worst)
        gap_worst = cycle - gap_mark[sender];
      gap_mark[sender] = cycle;
    end

    // remote sender
    remote_unreturned[sender]++;
    case (return_mode)
      RETURN_EACH: begin
        schedule(message(MSG_RETURN, sender, 1),
                 $urandom_range(return_delay_max, return_delay_min));
        remote_unreturned[sender]--;
      end
      RETURN_PACKET: begin
        packet_count[sender]++;
        if (packet_count[sender] == packet_size) begin
          schedule(message(MSG_RETURN, sender, packet_size),
                   $urandom_range(return_delay_max, return_delay_min));
          remote_unreturned[sender] -= packet_size;
          packet_count[sender] = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // CORE-SIDE DRIVER AND MONITOR
  always @(posedge clk_core) begin : core_side
    bit     granted;
    bit     taken;
    int     slot;
    int     background_sender;
    string  text;

    cycle++;

    // RESET TRACKING
    if (!rst_core_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 4)
        core_judging = 1;
    end
    else begin
      reset_edges = 0;
      release_edges++;
    end

    // GRANT PORT
    granted = 0;
    if (core_judging) begin
      if (!rst_core_n && reset_edges >= 4 && grant_valid !== 1'b0)
        fail("grant_valid high three cycles into a core reset");
      if (grant_stalled && rst_core_n && (grant_valid !== 1'b1 || grant_data !== grant_stalled_data))
        fail($sformatf("grant %016x withdrawn or changed before its transfer", grant_stalled_data));
      granted = grant_valid === 1'b1 && grant_ready === 1'b1;
      if (granted)
        handle_grant(grant_data);
      grant_stalled = grant_valid === 1'b1 && grant_ready !== 1'b1 && rst_core_n;
      grant_stalled_data = grant_data;
    end

    // GRANT GAPS
    if (gap_enable)
      foreach (gap_senders[i])
        if (cycle - gap_mark[gap_senders[i]] > gap_limit) begin
          fail($sformatf("sender %0d not granted for %0d cycles", gap_senders[i], gap_limit));
          if (cycle - gap_mark[gap_senders[i]] > gap_worst)
            gap_worst = cycle - gap_mark[gap_senders[i]];
          gap_mark[gap_senders[i]] = cycle;
        end

    // REQUEST PORT
    taken = 0;
    if (core_judging) begin
      if (!rst_core_n && reset_edges >= 4 && req_ready !== 1'b0)
        fail("req_ready high three cycles into a core reset");
      taken = req_valid === 1'b1 && req_ready === 1'b1;
      if (taken && rst_core_n && release_edges < INIT_CYCLES)
        fail($sformatf("request taken %0d cycles after the core reset ended", release_edges));
      if (taken && rst_core_n) begin
        model.take_message(req_data, cycle);
        messages_taken[req_data[63:62]]++;
        if (oc_check && req_data[63:62] == 2'd1)
          oc_returns += req_data[23:0];
        if (change_count && req_data[63:62] == 2'd1)
          changes++;
      end
    end

    // A reset clears the model once the block has had three cycles to act on it
    if (!rst_core_n && reset_edges == 3) begin
      model.core_reset();
      grant_stalled = 0;
    end

    // RETURNS THAT FALL DUE
    slot = int'(cycle % RING_SIZE);
    while (ring[slot].size() != 0) begin
      send_queue.push_back(ring[slot].pop_front());
      ring_count--;
    end
    if (flood_enable && send_queue.size() == 0 && flood_senders.size() != 0)
      send(MSG_REQUEST, flood_senders[$urandom_range(flood_senders.size() - 1)], 1);
    if (background_enable && send_queue.size() == 0 && background_senders.size() != 0 &&
        background_next() % 100 < background_percent) begin
      background_sender = background_senders[background_next() % background_senders.size()];
      send(background_next() % 5 == 0 ? MSG_RESET : MSG_RETURN, background_sender, 0);
    end

    // NEXT REQUEST
    if (taken || req_valid !== 1'b1) begin
      if (send_queue.size() != 0 && !request_pause && rst_core_n &&
          $urandom_range(99) >= request_gap_percent) begin
        req_valid <= 1'b1;
        req_data <= send_queue.pop_front();
      end
      else begin
        req_valid <= 1'b0;
        req_data <= '0;
      end
    end

    // GRANT READY
    case (ready_mode)
      READY_HIGH:    grant_ready <= 1'b1;
      READY_LOW:     grant_ready <= 1'b0;
      READY_RANDOM:  grant_ready <= $urandom_range(99) < ready_percent;
      READY_PATTERN: grant_ready <= (cycle % (ready_on + ready_off)) < ready_on;
      default:       grant_ready <= 1'b1;
    endcase

    // BUFFER DEPTH
    if (depth_mode == 1)
      rxbuf_depth <= 24'($urandom_range(24'h3FFF));
    else
      rxbuf_depth <= depth_value;

    // STARVATION SWEEP
    if (sweep_enable && rst_core_n && release_edges > INIT_CYCLES && cycle % 512 == 0) begin
      text = model.sweep(cycle);
      if (text != "")
        fail(text);
    end

    if (cycle > cycle_limit) begin
      fail("watchdog: run did not finish");
      finish_run();
    end

    -> core_tick;
  end

  // REGISTER-PORT MONITOR
  always @(posedge clk_csr) begin : csr_side
    if (!rst_csr_n) begin
      csr_reset_edges++;
      csr_release_edges = 0;
      if (csr_reset_edges == 4)
        csr_judging = 1;
      if (csr_judging && csr_reset_edges >= 4 && (csr_ack !== 1'b0 || csr_rdata !== '0))
        fail($sformatf("csr_ack %b csr_rdata %08x at clk_csr edge %0d of a register-port reset", csr_ack, csr_rdata, csr_reset_edges));
    end
    else begin
      csr_reset_edges = 0;
      csr_release_edges++;
      if (csr_judging && csr_release_edges >= 2) begin
        if (csr_ack === 1'b1 && !ack_previous && csr_req !== 1'b1)
          fail("csr_ack raised without a request");
        if (csr_ack === 1'b0 && ack_previous && csr_req === 1'b1)
          fail("csr_ack lowered while the request is still high");
        if (csr_rdata !== rdata_previous && !(csr_ack === 1'b1 && !ack_previous && csr_we === 1'b0))
          fail($sformatf("csr_rdata changed from %08x to %08x outside a read acknowledge",
                         rdata_previous, csr_rdata));
      end
    end
    ack_previous = csr_ack === 1'b1;
    rdata_previous = csr_rdata;
    -> csr_tick;
  end

  // WAITS
  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_csr(int count);
    repeat (count) @(csr_tick);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || req_valid === 1'b1)
      @(core_tick);
  endtask

  task automatic wait_returns();
    while (ring_count != 0 || send_queue.size() != 0 || req_valid === 1'b1)
      @(core_tick);
  endtask

  task automatic wait_grants(int sender, longint count);
    while (sender_grants[sender] < count)
      @(core_tick);
  endtask

  task automatic wait_requests(longint start, longint count);
    while (messages_taken[MSG_REQUEST] - start < count)
      @(core_tick);
  endtask

  // Returns early, with a failure, when the grants stop coming
  task automatic wait_port_grants(longint count, int limit, string label);
    longint start;
    start = cycle;
    while (port_grants < count && cycle - start < limit)
      @(core_tick);
    if (port_grants < count)
      fail($sformatf("%s: %0d grants short after %0d cycles", label, count - port_grants, limit));
  endtask

  // State of the first sender that the model still holds eligible
  task automatic show_stranded();
    int s;
    s = model.first_eligible();
    if (s >= 0)
      check_sender(s);
  endtask

  // The block is idle once every message is in and no grant has left for a while.
  // A full request FIFO for one bank takes over 200 cycles to apply, so the wait
  // runs at least 400 cycles past the last message taken.
  task automatic wait_quiet(int quiet);
    longint taken;
    wait_returns();
    taken = cycle;
    while (cycle - last_port_grant < quiet || cycle - taken < 400)
      @(core_tick);
    model.settle();
  endtask

  task automatic measure(int window, output longint grants);
    longint start;
    start = port_grants;
    wait_core(window);
    grants = port_grants - start;
  endtask

  task automatic expect_full_rate(int window, string label);
    longint grants;
    measure(window, grants);
    note($sformatf("%s: %0d grants in %0d cycles (%0d per 1000)", label, grants, window,
                   grants * 1000 / window));
    if (grants != window)
      fail($sformatf("%s: %0d grants in %0d cycles, expected one per cycle", label, grants, window));
  endtask

  // Every listed sender must be granted at least once in every limit cycles from now
  function void watch_gaps(int senders[$], longint limit);
    gap_senders = senders;
    foreach (gap_senders[i]) begin
      gap_watched[gap_senders[i]] = 1;
      gap_mark[gap_senders[i]] = cycle;
    end
    gap_limit = limit;
    gap_worst = 0;
    gap_enable = 1;
  endfunction

  // Longest gap seen, counting the ones still open
  function longint unwatch_gaps();
    foreach (gap_senders[i]) begin
      if (cycle - gap_mark[gap_senders[i]] > gap_worst)
        gap_worst = cycle - gap_mark[gap_senders[i]];
      gap_watched[gap_senders[i]] = 0;
    end
    gap_senders.delete();
    gap_enable = 0;
    return gap_worst;
  endfunction

  // REGISTER ACCESS
  // The access is dropped, without an acknowledge, when the bench resets the register port.
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done);
    int count;
    done = 0;
    value = '0;
    count = 0;
    while (csr_ack !== 1'b0 || !rst_csr_n || csr_abort) begin
      @(csr_tick);
      count++;
      if (count > CSR_TIMEOUT) begin
        fail("register port never idle");
        return;
      end
    end
    access_acked = 0;
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    count = 0;
    forever begin
      @(csr_tick);
      if (csr_abort)
        return;
      if (csr_ack === 1'b1)
        break;
      count++;
      if (count > CSR_TIMEOUT) begin
        fail($sformatf("no acknowledge for %s of %04x", write ? "write" : "read", address));
        csr_req <= 1'b0;
        return;
      end
    end
    value = csr_rdata;
    done = 1;
    access_acked = 1;
    ack_time = $realtime;

    // hold the request a little past the acknowledge, as a slow master would
    repeat ($urandom_range(2)) begin
      @(csr_tick);
      if (csr_abort)
        return;
    end
    csr_req <= 1'b0;
    count = 0;
    forever begin
      @(csr_tick);
      if (csr_abort || csr_ack === 1'b0)
        break;
      count++;
      if (count > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack stays high after %04x", address));
        break;
      end
    end
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          done;
    csr_access(1'b1, address, data, value, done);
    if (!done)
      fail($sformatf("write of %04x not completed", address));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    csr_access(1'b0, address, '0, value, done);
    if (!done)
      fail($sformatf("read of %04x not completed", address));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%04x) reads %08x, expected %08x", label, address, value, expected));
  endtask

  // Background access, for a reset that lands while it is open
  task automatic csr_fork(input bit write, input logic [15:0] address, input logic [31:0] data);
    fork_busy = 1;
    fork_done = 0;
    fork_write = write;
    fork_address = address;
    fork_data = data;
    fork
      begin
        csr_access(fork_write, fork_address, fork_data, fork_value, fork_done);
        fork_busy = 0;
      end
    join_none
  endtask

  function logic [15:0] class_address(int c, int offset);
    return 16'(16'h0100 + 16 * c + offset);
  endfunction

  function logic [15:0] group_address(int g);
    return 16'(16'h0200 + 4 * g);
  endfunction

  task automatic set_group_class(int g, int c);
    model.group_class_begin(g, c);
    csr_write(group_address(g), c);
    model.group_class_end(g, c);
  endtask

  task automatic set_sender_cap(int sender, int cap);
    csr_write(ADDR_SENDER_CAP, (sender << 16) | (cap & 16'hFFFF));
    model.cap_write(sender, cap, 0, cycle);
  endtask

  // Only while nothing is in the block
  task automatic set_default_cap(int cap);
    csr_write(ADDR_DEFAULT_CAP, cap);
    model.set_default_cap(cap);
  endtask

  task automatic check_sender(int sender);
    logic [31:0] low;
    logic [31:0] high;
    string       text;
    csr_write(ADDR_SENDER_SELECT, sender);
    csr_read(ADDR_STATE_LO, low);
    csr_read(ADDR_STATE_HI, high);
    text = model.check_state(sender, low, high);
    if (text != "")
      fail(text);
  endtask

  // Statistics and the block total against the model, with the block idle
  task automatic check_totals(string label);
    logic [31:0] value;
    longint      low;
    longint      high;
    model.total_credit_range(low, high);
    csr_read(ADDR_TOTAL_CREDIT, value);
    if (value < low || value > high)
      fail($sformatf("%s: TOTAL_CREDIT %0d, model %0d to %0d", label, value, low, high));
    model.clamped_range(low, high);
    csr_read(ADDR_STAT_CLAMPED, value);
    if (value < low || value > high)
      fail($sformatf("%s: STAT_CLAMPED %0d, model %0d to %0d", label, value, low, high));
    csr_read(ADDR_STAT_GRANTS, value);
    if (value !== 32'(model.grants))
      fail($sformatf("%s: STAT_GRANTS %0d, model %0d", label, value, model.grants));
    csr_read(ADDR_STAT_REQUESTS, value);
    if (value !== 32'(model.requests))
      fail($sformatf("%s: STAT_REQUESTS %0d, model %0d", label, value, model.requests));
    csr_read(ADDR_STAT_BAD_TYPE, value);
    if (value !== 32'(model.bad_types))
      fail($sformatf("%s: STAT_BAD_TYPE %0d, model %0d", label, value, model.bad_types));
  endtask

  task automatic check_served(string label);
    int count;
    count = model.count_eligible();
    if (count != 0)
      fail($sformatf("%s: %0d senders left eligible, first %0d: %s", label, count,
                     model.first_eligible(), model.describe(model.first_eligible())));
  endtask

  function void check_ratio(string label, int class_a, int class_b, int weight_a, int weight_b,
                            longint count_a, longint count_b);
    longint difference;
    difference = count_a * weight_b - count_b * weight_a;
    if (difference < 0)
      difference = -difference;
    note($sformatf("%s: class %0d %0d grants (weight %0d), class %0d %0d grants (weight %0d)",
                   label, class_a, count_a, weight_a, class_b, count_b, weight_b));
    if (difference > 2 * weight_a * weight_b)
      fail($sformatf("%s: grants %0d:%0d against weights %0d:%0d", label, count_a, count_b,
                     weight_a, weight_b));
  endfunction

  // Every window between two logged grants against burst + W x rate / 65,536 + 6
  function void check_pacing(string label, longint times[$], longint burst, longint rate);
    longint worst;
    if (rate > 65536)
      rate = 65536;
    worst = 0;
    for (int j = 0; j < times.size(); j++)
      for (int i = 0; i <= j; i++) begin
        longint width;
        longint excess;
        width = times[j] - times[i] + 1;
        excess = longint'(j - i + 1) * 65536 - (burst + 6) * 65536 - width * rate;
        if (excess > worst)
          worst = excess;
      end
    if (worst > 0)
      fail($sformatf("%s: a window holds %0d grants above burst %0d + W x %0d / 65536 + 6",
                     label, (worst + 65535) / 65536, burst, rate));
  endfunction

  // START-UP
  task automatic start_up();
    logic [31:0] value;
    wait_core(12);
    #0.43ns;
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    @(csr_tick);
    #1.9ns;
    rst_csr_n = 1'b1;
    @(csr_tick);
    csr_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS reads %08x after the first reset", value));
    if ($realtime - core_release_time < INIT_CYCLES * core_period * 1ns)
      fail("first register access performed before initialisation ended");
    csr_read(ADDR_ID, value);
    if (value[31:16] !== 16'h4353 || value[7:0] !== 8'h01)
      fail($sformatf("ID reads %08x", value));
    num_classes = value[15:8];
    model.num_classes = num_classes;
    note($sformatf("ID %08x, %0d classes", value, num_classes));
    if (num_classes < 4 || num_classes > MAX_CLASSES)
      fail($sformatf("NUM_CLASSES %0d outside what the bench can run", num_classes));
  endtask

  // RESET PULSES
  task automatic core_reset_pulse(int hold);
    @(core_tick);
    #0.37ns;
    rst_core_n = 1'b0;
    request_pause = 1;
    wait_core(hold);
    #0.29ns;
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    request_pause = 0;
  endtask

  task automatic csr_reset_pulse(int hold);
    #1.1ns;
    rst_csr_n = 1'b0;
    csr_abort = 1;
    csr_req <= 1'b0;
    wait_csr(hold);
    #1.7ns;
    rst_csr_n = 1'b1;
    csr_abort = 0;
    @(csr_tick);
  endtask

  // A run that holds several parts starts each one from a core reset, with
  // the traffic and the per-sender grant history of the last part cleared.
  task automatic next_part();
    clear_traffic();
    core_reset_pulse(8);
    sweep_enable = 0;
    watch_sender = -1;
    lone_sender = -1;
    log_enable = 0;
    for (int s = 0; s < NUM_SENDERS; s++) begin
      sender_grants[s] = 0;
      last_grant[s] = cycle;
    end
  endtask

  // TESTS

  // Sustained workload with every sender active from reset
  task automatic test_workload();
    longint      start;
    longint      grants;
    int          window;
    cycle_limit = cycle + 40000;
    csr_write(ADDR_BDP, 8192);
    depth_mode = 1;
    sweep_enable = 1;
    return_mode = RETURN_EACH;
    return_delay_min = 600;
    return_delay_max = 1000;
    start = messages_taken[MSG_REQUEST];
    for (int s = 0; s < NUM_SENDERS; s++)
      send(MSG_REQUEST, s, 16);
    while (messages_taken[MSG_REQUEST] - start < NUM_SENDERS)
      @(core_tick);
    note($sformatf("all senders requested, %0d grants so far", port_grants));
    wait_core(500);
    window = 3000;
    measure(window, grants);
    $display("FIGURE grants_per_kcycle %0d", grants * 1000 / window);
    if (grants * 1000 / window < 1000)
      fail($sformatf("%0d grants in %0d cycles of the sustained workload", grants, window));

    // stop and compare
    csr_write(ADDR_CTRL, 0);
    clear_traffic();
    wait_quiet(200);
    check_totals("workload");
    check_sender(0);
    check_sender(1);
    check_sender(2345);
    check_sender(4095);
  endtask

  // Lone senders, then request-path sets that meet the pick of their row
  task automatic test_lone();
    longint earlier;
    int     lone_senders[$] = '{4000, 7, 1234};
    cycle_limit = cycle + 40000;
    sweep_enable = 1;

    for (int i = 0; i < lone_senders.size(); i++) begin
      int s;
      s = lone_senders[i];
      set_sender_cap(s, 1000);
      lone_sender = s;
      lone_max_gap = 0;
      lone_min_gap = 1000;
      earlier = sender_grants[s];
      send(MSG_REQUEST, s, 150);
      wait_grants(s, earlier + 150);
      note($sformatf("lone sender %0d: re-grant every %0d to %0d cycles", s, lone_min_gap, lone_max_gap));
      lone_sender = -1;
    end

    // a set of row 9 while sender 576 keeps the row busy
    set_sender_cap(576, 1000);
    send(MSG_REQUEST, 576, 400);
    for (int offset = 0; offset < 12; offset++) begin
      earlier = sender_grants[576];
      wait_grants(576, earlier + 1);
      wait_core(offset);
      earlier = sender_grants[600];
      send(MSG_REQUEST, 600, 1);
      for (int i = 0; i < 400 && sender_grants[600] == earlier; i++)
        @(core_tick);
      if (sender_grants[600] == earlier)
        fail($sformatf("sender 600 not granted after its request at offset %0d", offset));
    end
    send(MSG_RESET, 576, 0);

    // a request-path set meeting the grant-path clear of one row
    for (int offset = 0; offset < 16; offset++) begin
      longint first;
      longint second;
      first = sender_grants[640];
      second = sender_grants[664];
      send(MSG_REQUEST, 640, 2);
      wait_core(offset);
      send(MSG_REQUEST, 664, 1);
      for (int i = 0; i < 400 && (sender_grants[640] < first + 2 || sender_grants[664] == second); i++)
        @(core_tick);
      if (sender_grants[640] < first + 2 || sender_grants[664] == second)
        fail($sformatf("senders 640 and 664 not served at offset %0d", offset));
    end

    // the last two eligible senders of a row, one granted out
    for (int i = 0; i < 5; i++) begin
      int pair_columns[5][2] = '{'{32, 34}, '{33, 35}, '{32, 35}, '{0, 63}, '{17, 46}};
      int first;
      int second;
      first = 64 * (20 + i) + pair_columns[i][0];
      second = 64 * (20 + i) + pair_columns[i][1];
      csr_write(ADDR_CTRL, 0);
      send(MSG_REQUEST, first, 1);
      send(MSG_REQUEST, second, 1);
      for (int s = 2560; s < 2624; s++)
        send(MSG_REQUEST, s, 2);
      wait_sent();
      wait_core(60);
      csr_write(ADDR_CTRL, 1);
      for (int k = 0; k < 1000 && (sender_grants[first] == 0 || sender_grants[second] == 0); k++)
        @(core_tick);
      if (sender_grants[first] == 0 || sender_grants[second] == 0)
        fail($sformatf("senders %0d and %0d of one row: %0d and %0d grants for one unit each",
                       first, second, sender_grants[first], sender_grants[second]));
    end

    // own caps reached and opened again by returns, one sender per bank
    return_mode = RETURN_EACH;
    return_delay_min = 20;
    return_delay_max = 60;
    for (int s = 2056; s < 2064; s++) begin
      set_sender_cap(s, 3);
      send(MSG_REQUEST, s, 24);
    end
    for (int s = 2056; s < 2064; s++) begin
      for (int k = 0; k < 3000 && sender_grants[s] < 24; k++)
        @(core_tick);
      if (sender_grants[s] < 24)
        fail($sformatf("sender %0d with cap 3: %0d of 24 grants", s, sender_grants[s]));
    end
    return_mode = RETURN_NONE;

    wait_quiet(100);
    check_totals("lone");
    check_served("lone");
    check_sender(576);
    check_sender(600);
    check_sender(640);
    check_sender(2057);
    check_sender(2060);
  endtask

  // All eligible senders in one bank, then the bank-mask case
  task automatic test_hotspot();
    longint start;
    longint start_cycle;
    int     bank_mask_senders[$] = '{0, 8, 16, 64, 130, 138, 146};
    int     alias_high[$] = '{2048, 2056, 2064, 2072};
    int     alias_low[$] = '{0, 8, 16, 24};
    cycle_limit = cycle + 60000;
    sweep_enable = 1;
    return_mode = RETURN_EACH;
    return_delay_min = 40;
    return_delay_max = 120;

    start = port_grants;
    for (int k = 0; k < 256; k++)
      send(MSG_REQUEST, 8 * k + 5, 3);
    wait_core(300);
    start_cycle = cycle;
    while (port_grants - start < 700)
      @(core_tick);
    note($sformatf("bank 5 alone: 700 grants in %0d cycles", cycle - start_cycle));

    // six senders in one bank
    for (int k = 0; k < 6; k++)
      send(MSG_REQUEST, 8 * k + 5, 30);
    wait_quiet(200);
    check_totals("bank 5");
    check_served("bank 5");
    for (int k = 0; k < 256; k += 17)
      check_sender(8 * k + 5);

    // bank-mask case
    return_delay_min = 30;
    return_delay_max = 60;
    foreach (bank_mask_senders[i])
      send(MSG_REQUEST, bank_mask_senders[i], 5000);
    wait_core(300);
    watch_sender = 64;
    watch_limit = 2 * bank_mask_senders.size() + 256;
    watch_since = 0;
    watch_worst = 0;
    start = sender_grants[64];
    begin
      longint others;
      others = port_grants;
      wait_core(2000);
      others = port_grants - others - (sender_grants[64] - start);
      note($sformatf("bank-mask case: sender 64 %0d grants, the other six %0d, longest wait %0d grants",
                     sender_grants[64] - start, others, watch_worst));
    end
    if (sender_grants[64] == start)
      fail("sender 64 not granted while the others have demand");
    watch_sender = -1;
    csr_write(ADDR_CTRL, 0);
    wait_returns();
    foreach (bank_mask_senders[i])
      send(MSG_RESET, bank_mask_senders[i], 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(200);
    check_totals("bank mask");
    check_served("bank mask");
    check_sender(64);

    // words 128 apart in bank 0
    // Grants and returns on words 128 and 129 keep the write buffer busy while
    // requests for words 0 and 1 read the bank, so a wrong address compare in
    // the forwarding would merge one word's state into the other.
    return_mode = RETURN_EACH;
    return_delay_min = 4;
    return_delay_max = 12;
    for (int round = 0; round < 2; round++) begin
      foreach (alias_high[i])
        send(MSG_REQUEST, round == 0 ? alias_high[i] : alias_low[i], 400);
      wait_core(50);
      for (int k = 0; k < 400; k++) begin
        send(MSG_REQUEST, round == 0 ? alias_low[k % 4] : alias_high[k % 4], 1);
        if (k % 8 == 0)
          wait_core(3);
      end
      wait_sent();
    end
    csr_write(ADDR_CTRL, 0);
    wait_returns();
    foreach (alias_high[i])
      send(MSG_RESET, alias_high[i], 0);
    foreach (alias_low[i])
      send(MSG_RESET, alias_low[i], 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(200);
    check_totals("bank 0 words 128 apart");
    foreach (alias_high[i])
      check_sender(alias_high[i]);
    foreach (alias_low[i])
      check_sender(alias_low[i]);

    // one sender granted while its alias word takes sender resets
    // A reset rewrites the word 128 away, so some grant reads find that
    // write still buffered and must not take it for their own word.
    return_delay_min = 20;
    return_delay_max = 40;
    for (int round = 0; round < 2; round++) begin
      int granted;
      int other;
      granted = round == 0 ? 16 : 2064;
      other = round == 0 ? 2064 : 16;
      send(MSG_REQUEST, granted, 300);
      wait_core(20);
      for (int k = 0; k < 600; k++) begin
        send(MSG_RESET, other, 0);
        if (k % 5 == 0)
          wait_core(1 + k % 3);
      end
      wait_sent();
      wait_quiet(200);
      check_sender(granted);
      check_sender(other);
    end
    check_totals("grant beside alias resets");
  endtask

  // One group at full rate, then a one-group class against a wide one
  task automatic test_incast();
    longint start[MAX_CLASSES];
    longint start_grants[64];
    longint first_grant;
    longint least;
    longint most;
    cycle_limit = cycle + 40000;
    sweep_enable = 1;

    for (int s = 448; s < 512; s++)
      start_grants[s - 448] = sender_grants[s];
    first_grant = port_grants;
    for (int s = 448; s < 512; s++)
      send(MSG_REQUEST, s, 40);
    wait_port_grants(first_grant + 640, 3000, "one-group incast");

    // every sender of the row near its share of the first 640 grants
    least = 640;
    most = 0;
    for (int s = 448; s < 512; s++) begin
      longint share;
      share = sender_grants[s] - start_grants[s - 448];
      if (share < least)
        least = share;
      if (share > most)
        most = share;
    end
    note($sformatf("one-group incast: %0d to %0d grants per sender in the first 640", least, most));
    if (least < 4 || most > 20)
      fail($sformatf("one-group incast: %0d to %0d grants per sender in the first 640, expected about 10",
                     least, most));
    wait_core(200);
    expect_full_rate(1000, "one-group incast");
    csr_write(ADDR_CTRL, 0);
    for (int s = 448; s < 512; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("incast");
    check_served("incast");

    // class 1 holds group 9 alone
    set_group_class(9, 1);
    csr_write(class_address(1, 0), 3);
    for (int s = 0; s < 256; s++)
      send(MSG_REQUEST, s, 20);
    for (int s = 576; s < 640; s++)
      send(MSG_REQUEST, s, 60);
    wait_sent();
    wait_core(100);
    for (int c = 0; c < MAX_CLASSES; c++)
      start[c] = class_count[c];
    begin
      longint grants;
      measure(1500, grants);
      note($sformatf("one-group class run: %0d grants in 1500 cycles", grants));
    end
    check_ratio("one-group class", 0, 1, 1, 3, class_count[0] - start[0], class_count[1] - start[1]);
    csr_write(ADDR_CTRL, 0);
    for (int s = 0; s < 256; s++)
      send(MSG_RESET, s, 0);
    for (int s = 576; s < 640; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("one-group class");
    check_served("one-group class");
    check_sender(600);
  endtask

  // Caps that limit every sender, below and above one eligibility change per cycle
  task automatic test_caplimit();
    longint start_changes;
    longint start_cycle;
    longint start_grants;
    longint grants;
    cycle_limit = cycle + 45000;
    sweep_enable = 1;

    // cap 3 and returns of 3, two changes per three grants
    set_default_cap(3);
    return_mode = RETURN_PACKET;
    packet_size = 3;
    return_delay_min = 60;
    return_delay_max = 160;
    start_changes = messages_taken[MSG_REQUEST];
    for (int s = 1024; s < 2048; s++)
      send(MSG_REQUEST, s, 1000);
    wait_requests(start_changes, 1024);
    wait_core(300);
    change_count = 1;
    change_cap = 3;
    start_changes = changes;
    measure(1500, grants);
    note($sformatf("cap 3: %0d grants and %0d eligibility changes in 1500 cycles", grants, changes - start_changes));
    if (changes - start_changes > 1500)
      fail("cap 3 traffic changes eligibility more than once per cycle");
    if (grants != 1500)
      fail($sformatf("cap 3: %0d grants in 1500 cycles, expected one per cycle", grants));
    change_count = 0;
    csr_write(ADDR_CTRL, 0);
    return_mode = RETURN_NONE;
    wait_returns();
    for (int s = 1024; s < 2048; s++)
      send(MSG_RESET, s, 0);
    wait_quiet(100);
    check_totals("cap 3");

    // cap 1 and returns of 1, two changes per grant
    set_default_cap(1);
    csr_write(ADDR_CTRL, 1);
    return_mode = RETURN_EACH;
    return_delay_min = 20;
    return_delay_max = 60;
    start_grants = port_grants;
    start_changes = messages_taken[MSG_REQUEST];
    for (int s = 0; s < 512; s++)
      send(MSG_REQUEST, s, 3);
    wait_requests(start_changes, 512);
    change_count = 1;
    change_cap = 1;
    start_changes = changes;
    start_cycle = cycle;
    start_grants = port_grants;
    wait_port_grants(start_grants + 600, 12000, "cap 1");
    note($sformatf("cap 1: %0d grants and %0d eligibility changes in %0d cycles (%0d grants per 1000)",
                   port_grants - start_grants, changes - start_changes, cycle - start_cycle,
                   (port_grants - start_grants) * 1000 / (cycle - start_cycle + 1)));
    change_count = 0;
    wait_quiet(200);
    check_totals("cap 1");
    check_served("cap 1");
    show_stranded();
    for (int s = 0; s < 512; s += 73)
      check_sender(s);
    set_default_cap(64);
  endtask

  // Class weights, then a group moved to another class in mid-traffic
  task automatic test_remap();
    longint start[MAX_CLASSES];
    longint count[MAX_CLASSES];
    cycle_limit = cycle + 40000;
    sweep_enable = 1;

    csr_write(class_address(0, 0), 5);
    csr_write(class_address(1, 0), 2);
    csr_write(class_address(2, 0), 3);
    for (int g = 4; g < 8; g++)
      set_group_class(g, 1);
    for (int s = 0; s < 512; s++)
      send(MSG_REQUEST, s, 30);
    wait_sent();
    wait_core(100);
    for (int c = 0; c < MAX_CLASSES; c++)
      start[c] = class_count[c];
    wait_core(1500);
    for (int c = 0; c < MAX_CLASSES; c++)
      count[c] = class_count[c] - start[c];
    check_ratio("weights 5:2", 0, 1, 5, 2, count[0], count[1]);

    // group 4 from class 1 to class 2 with traffic running
    for (int s = 256; s < 320; s += 5)
      send(MSG_REQUEST, s, 2);
    set_group_class(4, 2);
    for (int s = 256; s < 320; s++)
      send(MSG_REQUEST, s, 5);
    wait_core(50);
    for (int c = 0; c < MAX_CLASSES; c++)
      start[c] = class_count[c];
    wait_core(1500);
    for (int c = 0; c < MAX_CLASSES; c++)
      count[c] = class_count[c] - start[c];
    check_ratio("after remap", 0, 1, 5, 2, count[0], count[1]);
    check_ratio("after remap", 0, 2, 5, 3, count[0], count[2]);
    check_ratio("after remap", 1, 2, 2, 3, count[1], count[2]);

    // and back, with no check of the share
    set_group_class(4, 1);
    wait_core(200);
    csr_write(ADDR_CTRL, 0);
    for (int s = 0; s < 512; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("remap");
    check_served("remap");
    check_sender(260);
    check_sender(300);
  endtask

  // Core reset alone in mid-traffic, and returns that arrive after it
  task automatic test_core_reset();
    logic [31:0] value;
    longint      earlier;
    longint      after;
    realtime     started;
    longint      order_start[64];
    longint      order_low[64];
    longint      order_high[64];
    cycle_limit = cycle + 40000;
    sweep_enable = 1;

    set_default_cap(100);
    csr_write(class_address(1, 0), 4);
    set_group_class(2, 1);
    csr_write(ADDR_BDP, 3000);
    return_mode = RETURN_EACH;
    return_delay_min = 100;
    return_delay_max = 300;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int s = 0; s < 512; s++)
      send(MSG_REQUEST, s, 20);
    wait_core(1200);

    // a read open across the reset
    earlier = port_grants;
    csr_fork(1'b0, ADDR_STAT_GRANTS, 0);
    wait_csr(3);
    core_reset_pulse(20);
    after = port_grants;
    send_queue.delete();
    send_queue.push_front(message(MSG_REQUEST, 3000, 5));
    ready_mode = READY_HIGH;
    while (fork_busy)
      @(csr_tick);
    if (!fork_done)
      fail("read open across the core reset not completed");
    else if (!(fork_value >= earlier && fork_value <= after) && fork_value > port_grants - after)
      fail($sformatf("read open across the core reset returns %0d, before the reset %0d to %0d",
                     fork_value, earlier, after));
    csr_expect(ADDR_STATUS, 1, "STATUS after core reset");
    csr_expect(ADDR_DEFAULT_CAP, 64, "DEFAULT_CAP after core reset");
    csr_expect(class_address(1, 0), 1, "CLASS_WEIGHT[1] after core reset");
    csr_expect(group_address(2), 0, "GROUP_CLASS[2] after core reset");
    csr_expect(ADDR_BDP, 2048, "BDP after core reset");
    wait_grants(3000, 5);
    return_mode = RETURN_NONE;
    wait_quiet(100);
    note($sformatf("returns after the core reset: %0d clamped", model.clamped_base));
    if (model.clamped_base == 0)
      fail("no return arrived after the core reset");
    check_totals("after core reset");
    check_sender(3000);
    check_sender(5);

    // accesses on every port in the first cycle after the reset
    return_mode = RETURN_EACH;
    return_delay_min = 50;
    return_delay_max = 150;
    for (int s = 1024; s < 1280; s++)
      send(MSG_REQUEST, s, 10);
    wait_core(600);
    core_reset_pulse(8);
    send_queue.delete();
    send_queue.push_front(message(MSG_REQUEST, 2000, 3));
    ready_mode = READY_HIGH;
    @(csr_tick);
    started = $realtime;
    csr_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS reads %08x in the first access after the core reset", value));
    if ($realtime - core_release_time < INIT_CYCLES * core_period * 1ns)
      fail($sformatf("register access acknowledged %0t after the core reset ended", $realtime - core_release_time));
    note($sformatf("first access after the core reset acknowledged after %0.1f ns", ($realtime - started) / 1ns));
    wait_grants(2000, 3);
    return_mode = RETURN_NONE;

    // full rate after returns that the reset made stale
    earlier = messages_taken[MSG_REQUEST];
    for (int s = 2048; s < 2304; s++)
      send(MSG_REQUEST, s, 20);
    while (messages_taken[MSG_REQUEST] < earlier + 256)
      @(core_tick);
    wait_core(100);
    expect_full_rate(600, "after core reset");
    csr_write(ADDR_CTRL, 0);
    wait_quiet(100);
    check_totals("second core reset");
    check_sender(2000);
    check_sender(2050);

    // in-row order from column 0 after a core reset
    // A grant to column 40 of every row first moves the row pointers to 41.
    // Columns 2 and 50 share bank 2, so the bank mask cannot reorder them,
    // and a pointer that the reset missed would pick column 50 first.
    csr_write(ADDR_CTRL, 1);
    for (int row = 0; row < 64; row++) begin
      order_start[row] = sender_grants[row * 64 + 40];
      send(MSG_REQUEST, row * 64 + 40, 1);
    end
    for (int row = 0; row < 64; row++)
      wait_grants(row * 64 + 40, order_start[row] + 1);
    wait_quiet(50);
    core_reset_pulse(8);
    send_queue.delete();
    while (req_ready !== 1'b1)
      @(core_tick);
    csr_write(ADDR_CTRL, 0);
    for (int row = 0; row < 64; row++) begin
      order_low[row] = sender_grants[row * 64 + 2];
      order_high[row] = sender_grants[row * 64 + 50];
      send(MSG_REQUEST, row * 64 + 50, 1);
      send(MSG_REQUEST, row * 64 + 2, 1);
    end
    wait_sent();
    wait_core(300);
    csr_write(ADDR_CTRL, 1);
    for (int row = 0; row < 64; row++) begin
      wait_grants(row * 64 + 2, order_low[row] + 1);
      wait_grants(row * 64 + 50, order_high[row] + 1);
    end
    for (int row = 0; row < 64; row++)
      if (last_grant[row * 64 + 50] < last_grant[row * 64 + 2])
        fail($sformatf("row %0d after a core reset granted column 50 in cycle %0d ahead of column 2 in cycle %0d",
                       row, last_grant[row * 64 + 50], last_grant[row * 64 + 2]));
    wait_quiet(50);
    check_totals("row order after core reset");
  endtask

  // Duplicated returns, returns after a sender reset, and the register map
  task automatic test_returns();
    int          spacing_list[$] = '{0, 2, 3, 5};
    cycle_limit = cycle + 40000;
    sweep_enable = 1;

    check_register_map();

    // close messages on one bank word, with no grant in between
    csr_write(ADDR_CTRL, 0);
    for (int i = 0; i < 4; i++) begin
      int low;
      low = 32 * i + 5;
      send(MSG_REQUEST, low, 3);
      wait_core(spacing_list[i]);
      send(MSG_REQUEST, low + 8, 4);
      wait_core(spacing_list[i]);
      send(MSG_REQUEST, low + 16, 5);
      wait_core(spacing_list[i]);
      send(MSG_REQUEST, low + 16, 6);
      wait_core(spacing_list[i]);
    end
    wait_sent();
    wait_core(200);
    model.settle();
    for (int i = 0; i < 4; i++) begin
      check_sender(32 * i + 5);
      check_sender(32 * i + 13);
      check_sender(32 * i + 21);
    end
    for (int s = 5; s < 128; s += 8)
      send(MSG_RESET, s, 0);

    // grant enable and a saturating request
    send(MSG_REQUEST, 400, 24'hFF_FFFF);
    send(MSG_REQUEST, 400, 24'hFF_FFFF);
    send(MSG_REQUEST, 500, 0);
    wait_sent();
    wait_core(200);
    model.settle();
    if (sender_grants[400] != 0)
      fail("grant made while CTRL grant enable is 0");
    check_sender(400);
    check_sender(500);
    send(MSG_RESET, 400, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_sender(400);

    // duplicated return
    send(MSG_REQUEST, 100, 6);
    wait_grants(100, 6);
    send(MSG_RETURN, 100, 6);
    send(MSG_RETURN, 100, 6);
    send(MSG_REQUEST, 101, 6);
    wait_grants(101, 6);
    send(MSG_RETURN, 101, 4);
    send(MSG_RETURN, 101, 4);
    wait_quiet(100);
    check_totals("duplicated return");
    check_sender(100);
    check_sender(101);

    // a return that overtakes nothing but meets grants of its sender
    send(MSG_REQUEST, 102, 20);
    wait_grants(102, 3);
    send(MSG_RETURN, 102, 2);
    send(MSG_RETURN, 102, 2);
    wait_quiet(100);
    check_totals("return during grants");
    check_sender(102);

    // return after a sender reset
    send(MSG_REQUEST, 200, 20);
    wait_grants(200, 20);
    wait_quiet(50);
    check_totals("before sender reset");
    send(MSG_RESET, 200, 0);
    wait_quiet(50);
    check_totals("after sender reset");
    send(MSG_RETURN, 200, 20);
    wait_quiet(50);
    check_totals("return after sender reset");
    check_sender(200);

    // sender reset with request left, cap and class kept
    set_group_class(4, 2);
    set_sender_cap(300, 8);
    send(MSG_REQUEST, 300, 1000);
    wait_grants(300, 8);
    wait_quiet(100);
    check_sender(300);
    send(MSG_RESET, 300, 0);
    send(MSG_BAD, 300, 55);
    wait_quiet(100);
    check_sender(300);
    check_totals("sender reset");
    note($sformatf("clamped returns so far %0d", model.clamped_base));

    // full rate afterwards
    for (int s = 640; s < 896; s++)
      send(MSG_REQUEST, s, 20);
    wait_sent();
    wait_core(100);
    expect_full_rate(600, "after returns");

    // full rate while the eligible senders of bank 5 are reset one by one
    for (int k = 0; k < 32; k++)
      schedule(message(MSG_RESET, 645 + 8 * k, 0), 20 * k + 1);
    begin
      longint grants;
      measure(800, grants);
      note($sformatf("sender resets in bank 5: %0d grants in 800 cycles", grants));
      if (grants < 792)
        fail($sformatf("sender resets in bank 5: %0d grants in 800 cycles, expected about one per cycle", grants));
    end
    csr_write(ADDR_CTRL, 0);
    wait_quiet(100);
    check_totals("returns");
  endtask

  task automatic check_register_map();
    logic [31:0] id;
    int          sample_groups[$] = '{0, 1, 17, 40, 63};
    csr_read(ADDR_ID, id);

    // reset values
    csr_expect(ADDR_STATUS, 32'h1, "STATUS");
    csr_expect(ADDR_CTRL, 32'h1, "CTRL");
    csr_expect(ADDR_DEFAULT_CAP, 64, "DEFAULT_CAP");
    csr_expect(ADDR_BDP, 2048, "BDP");
    csr_expect(ADDR_DEPTH_LOW, 32'h4000, "DEPTH_LOW");
    csr_expect(ADDR_DEPTH_HIGH, 32'h10000, "DEPTH_HIGH");
    csr_expect(ADDR_FILTER_SHIFT, 4, "FILTER_SHIFT");
    csr_expect(ADDR_PORT_RATE, 32'h10000, "PORT_RATE");
    csr_expect(ADDR_PORT_BURST, 16, "PORT_BURST");
    csr_expect(ADDR_FILTERED_DEPTH, 0, "FILTERED_DEPTH");
    csr_expect(ADDR_ALLOWED_CREDIT, 4096, "ALLOWED_CREDIT");
    csr_expect(ADDR_TOTAL_CREDIT, 0, "TOTAL_CREDIT");
    csr_expect(ADDR_STAT_GRANTS, 0, "STAT_GRANTS");
    csr_expect(ADDR_STAT_REQUESTS, 0, "STAT_REQUESTS");
    csr_expect(ADDR_STAT_CLAMPED, 0, "STAT_CLAMPED");
    csr_expect(ADDR_STAT_BAD_TYPE, 0, "STAT_BAD_TYPE");
    csr_expect(ADDR_SENDER_SELECT, 0, "SENDER_SELECT");
    csr_expect(ADDR_SENDER_CAP, 0, "SENDER_CAP");
    for (int c = 0; c < MAX_CLASSES; c++) begin
      expect_class_registers(c);
    end
    foreach (sample_groups[i])
      csr_expect(group_address(sample_groups[i]), 0, "GROUP_CLASS");

    // unlisted addresses
    csr_expect(16'h0034, 0, "unlisted 0x0034");
    csr_expect(16'h0050, 0, "unlisted 0x0050");
    csr_expect(16'h010C, 0, "unlisted 0x010C");
    csr_expect(16'h0310, 0, "unlisted 0x0310");
    csr_expect(16'h0400, 0, "unlisted 0x0400");
    csr_expect(16'hFFFC, 0, "unlisted 0xFFFC");

    // field widths
    csr_write(ADDR_DEFAULT_CAP, 32'hFFFF_FFFF);
    csr_expect(ADDR_DEFAULT_CAP, 32'hFFFF, "DEFAULT_CAP width");
    csr_write(ADDR_BDP, 32'hFFFF_FFFF);
    csr_expect(ADDR_BDP, 32'hFF_FFFF, "BDP width");
    csr_write(ADDR_DEPTH_LOW, 32'hFFFF_FFFF);
    csr_expect(ADDR_DEPTH_LOW, 32'hFF_FFFF, "DEPTH_LOW width");
    csr_write(ADDR_DEPTH_HIGH, 32'hFFFF_FFFF);
    csr_expect(ADDR_DEPTH_HIGH, 32'hFF_FFFF, "DEPTH_HIGH width");
    csr_write(ADDR_FILTER_SHIFT, 32'hFFFF_FFFF);
    csr_expect(ADDR_FILTER_SHIFT, 32'hF, "FILTER_SHIFT width");
    csr_write(ADDR_PORT_RATE, 32'hFFFF_FFFF);
    csr_expect(ADDR_PORT_RATE, 32'h1_FFFF, "PORT_RATE width");
    csr_write(ADDR_PORT_BURST, 32'hFFFF_FFFF);
    csr_expect(ADDR_PORT_BURST, 32'hFFFF, "PORT_BURST width");
    csr_write(ADDR_CTRL, 32'hFFFF_FFFE);
    csr_expect(ADDR_CTRL, 32'h0, "CTRL width");
    csr_write(ADDR_SENDER_SELECT, 32'hFFFF_FFFF);
    csr_expect(ADDR_SENDER_SELECT, 32'hFFF, "SENDER_SELECT width");
    csr_write(class_address(num_classes - 1, 0), 32'hFFFF_FFFF);
    csr_expect(class_address(num_classes - 1, 0), 32'hFF, "CLASS_WEIGHT width");
    csr_write(class_address(num_classes - 1, 4), 32'hFFFF_FFFF);
    csr_expect(class_address(num_classes - 1, 4), 32'h1_FFFF, "CLASS_RATE width");
    csr_write(class_address(num_classes - 1, 8), 32'hFFFF_FFFF);
    csr_expect(class_address(num_classes - 1, 8), 32'hFFFF, "CLASS_BURST width");

    // ignored writes
    csr_write(ADDR_ID, 32'h1234_5678);
    csr_expect(ADDR_ID, id, "ID after a write");
    csr_write(ADDR_STATUS, 0);
    csr_expect(ADDR_STATUS, 1, "STATUS after a write");
    csr_write(ADDR_TOTAL_CREDIT, 32'h55);
    csr_expect(ADDR_TOTAL_CREDIT, 0, "TOTAL_CREDIT after a write");
    csr_write(ADDR_STAT_GRANTS, 32'h55);
    csr_expect(ADDR_STAT_GRANTS, 0, "STAT_GRANTS after a write");
    csr_write(16'h0034, 32'h55);
    csr_expect(16'h0034, 0, "unlisted after a write");
    csr_write(class_address(num_classes, 0), 32'h55);
    csr_expect(class_address(num_classes, 0), 0, "CLASS_WEIGHT beyond NUM_CLASSES");
    csr_write(group_address(17), num_classes - 1);
    csr_write(group_address(17), num_classes);
    csr_write(group_address(17), 32'hF);
    csr_expect(group_address(17), num_classes - 1, "GROUP_CLASS after a class out of range");

    // rate and burst writes leave the weight of their class
    for (int c = 0; c < num_classes; c++) begin
      logic [31:0] weight;
      csr_read(class_address(c, 0), weight);
      csr_write(class_address(c, 4), 32'h1_0007);
      csr_write(class_address(c, 8), 9);
      csr_expect(class_address(c, 0), weight, $sformatf("CLASS_WEIGHT[%0d] after rate and burst writes", c));
      csr_write(class_address(c, 4), 32'h1_0000);
      csr_write(class_address(c, 8), 16);
    end

    // low address bits
    csr_write(16'h000E, 77);
    csr_expect(16'h000D, 77, "DEFAULT_CAP through addr[1:0]");

    // defaults back
    csr_write(ADDR_DEFAULT_CAP, 64);
    csr_write(ADDR_BDP, 2048);
    csr_write(ADDR_DEPTH_LOW, 32'h4000);
    csr_write(ADDR_DEPTH_HIGH, 32'h10000);
    csr_write(ADDR_FILTER_SHIFT, 4);
    csr_write(ADDR_PORT_RATE, 32'h10000);
    csr_write(ADDR_PORT_BURST, 16);
    csr_write(ADDR_CTRL, 1);
    csr_write(ADDR_SENDER_SELECT, 0);
    csr_write(class_address(num_classes - 1, 0), 1);
    csr_write(class_address(num_classes - 1, 4), 32'h10000);
    csr_write(class_address(num_classes - 1, 8), 16);
    csr_write(group_address(17), 0);
    wait_core(40);
    csr_expect(ADDR_ALLOWED_CREDIT, 4096, "ALLOWED_CREDIT after restore");
  endtask

  task automatic expect_class_registers(int c);
    if (c < num_classes) begin
      csr_expect(class_address(c, 0), 1, $sformatf("CLASS_WEIGHT[%0d]", c));
      csr_expect(class_address(c, 4), 32'h10000, $sformatf("CLASS_RATE[%0d]", c));
      csr_expect(class_address(c, 8), 16, $sformatf("CLASS_BURST[%0d]", c));
    end
    else begin
      csr_expect(class_address(c, 0), 0, $sformatf("CLASS_WEIGHT[%0d]", c));
      csr_expect(class_address(c, 4), 0, $sformatf("CLASS_RATE[%0d]", c));
      csr_expect(class_address(c, 8), 0, $sformatf("CLASS_BURST[%0d]", c));
    end
  endtask

  // Register-port reset alone, during slow indirect writes and in mid-traffic
  task automatic test_csr_reset();
    logic [31:0] id;
    longint      earlier;
    int          open_at_reset;
    cycle_limit = cycle + 60000;
    sweep_enable = 1;
    csr_read(ADDR_ID, id);
    csr_write(class_address(3, 0), 32'h5A);

    // bank 3 kept busy by grants and flooded with requests
    return_mode = RETURN_PACKET;
    packet_size = 4;
    return_delay_min = 20;
    return_delay_max = 40;
    earlier = messages_taken[MSG_REQUEST];
    for (int k = 0; k < 128; k++) begin
      send(MSG_REQUEST, 8 * k + 3, 1000);
      flood_senders.push_back(8 * k + 3);
    end
    wait_requests(earlier, 128);
    flood_enable = 1;
    wait_core(300);

    open_at_reset = 0;
    for (int delay = 0; delay < 12; delay++) begin
      int cap;
      cap = 100 + delay;
      @(csr_tick);
      csr_fork(1'b1, ADDR_SENDER_CAP, (1603 << 16) | cap);
      wait_csr(delay);
      earlier = port_grants;
      if (access_acked) begin
        model.cap_write(1603, cap, 0, cycle);
      end
      else begin
        model.cap_write(1603, cap, 1, cycle);
        open_at_reset++;
      end
      csr_reset_pulse(4);
      if (port_grants == earlier)
        fail("no grant during the register-port reset");
      csr_expect(ADDR_ID, id, "first read after the register-port reset");
      csr_expect(class_address(3, 0), 32'h5A, "CLASS_WEIGHT[3] after the register-port reset");
    end
    note($sformatf("%0d of 12 cap writes open at the register-port reset", open_at_reset));
    if (open_at_reset == 0)
      fail("no cap write was open at a register-port reset");

    // a direct write and a read open at the reset
    @(csr_tick);
    csr_fork(1'b1, class_address(2, 0), 7);
    wait_csr(2);
    csr_reset_pulse(3);
    begin
      logic [31:0] value;
      csr_read(class_address(2, 0), value);
      if (value !== 1 && value !== 7)
        fail($sformatf("CLASS_WEIGHT[2] reads %0d after a write cancelled by reset", value));
    end
    @(csr_tick);
    csr_fork(1'b0, ADDR_STAT_REQUESTS, 0);
    wait_csr(5);
    csr_reset_pulse(6);
    csr_expect(ADDR_ID, id, "read after a cancelled read");

    flood_enable = 0;
    csr_write(ADDR_CTRL, 0);
    wait_quiet(100);
    check_totals("register-port reset");
    check_sender(1603);
    check_sender(3);
    check_sender(11);
    csr_write(ADDR_CTRL, 1);
    for (int k = 0; k < 128; k++)
      send(MSG_RESET, 8 * k + 3, 0);
    wait_quiet(100);
    check_totals("register-port reset end");
    check_served("register-port reset");
    show_stranded();
  endtask

  // Class and port token buckets
  task automatic test_pacing();
    longint first;
    longint count;
    cycle_limit = cycle + 40000;
    sweep_enable = 1;

    // class 2 at one credit per 16 cycles, burst 1
    for (int g = 20; g < 24; g++)
      set_group_class(g, 2);
    csr_write(class_address(2, 4), 32'h1000);
    csr_write(class_address(2, 8), 1);
    log_enable = 1;
    class_times[2].delete();
    for (int s = 1280; s < 1536; s++)
      send(MSG_REQUEST, s, 50);
    wait_sent();
    wait_core(4000);
    check_pacing("class 2 rate 0x1000 burst 1", class_times[2], 1, 32'h1000);
    count = 0;
    for (int i = 0; i < class_times[2].size(); i++)
      if (class_times[2][i] > cycle - 3000)
        count++;
    note($sformatf("class 2: %0d grants in the last 3000 cycles", count));
    // With demand all along, the bucket is the only limit
    if (count < 3000 * 32'h1000 / 65536 - 8)
      fail($sformatf("class 2 made %0d grants in 3000 cycles at rate 0x1000", count));

    // a lower burst takes effect at once
    csr_write(class_address(2, 0), 1);
    csr_write(class_address(3, 4), 32'h800);
    csr_write(class_address(3, 8), 12);
    for (int g = 30; g < 34; g++)
      set_group_class(g, 3);
    wait_core(100);
    class_times[3].delete();
    for (int s = 1920; s < 2176; s++)
      send(MSG_REQUEST, s, 40);
    wait_core(1500);
    check_pacing("class 3 rate 0x800 burst 12", class_times[3], 12, 32'h800);
    first = class_times[3].size() != 0 ? class_times[3][0] : cycle;
    count = 0;
    for (int i = 0; i < class_times[3].size(); i++)
      if (class_times[3][i] <= first + 12 + 6)
        count++;
    note($sformatf("class 3: %0d grants in the first 19 cycles of demand", count));
    if (count < 12)
      fail($sformatf("class 3 burst of 12 gave only %0d grants at the start", count));

    csr_write(class_address(3, 8), 16);
    csr_write(ADDR_CTRL, 0);
    for (int s = 1920; s < 2176; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    wait_core(300);
    csr_write(class_address(3, 8), 2);
    csr_write(ADDR_CTRL, 1);
    class_times[3].delete();
    for (int s = 1920; s < 2176; s++)
      send(MSG_REQUEST, s, 40);
    wait_core(1500);
    check_pacing("class 3 burst lowered to 2", class_times[3], 2, 32'h800);

    // port bucket at half rate
    csr_write(ADDR_CTRL, 0);
    for (int s = 1280; s < 1536; s++)
      send(MSG_RESET, s, 0);
    for (int s = 1920; s < 2176; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_PORT_RATE, 32'h8000);
    csr_write(ADDR_PORT_BURST, 4);
    for (int s = 0; s < 256; s++)
      send(MSG_REQUEST, s, 20);
    wait_sent();
    port_times.delete();
    csr_write(ADDR_CTRL, 1);
    wait_core(1500);
    check_pacing("port rate 0x8000 burst 4", port_times, 4, 32'h8000);
    count = 0;
    foreach (port_times[i])
      if (port_times[i] > cycle - 1000)
        count++;
    note($sformatf("port: %0d grants in the last 1000 cycles", count));
    if (count < 1000 / 2 - 8)
      fail($sformatf("port made %0d grants in 1000 cycles at rate 0x8000", count));
    log_enable = 0;

    csr_write(ADDR_CTRL, 0);
    for (int s = 0; s < 256; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("pacing");
    check_served("pacing");

    // class 2 paced while class 0 keeps bank 0 busy, so many of its picks drop
    csr_write(ADDR_PORT_RATE, 32'h10000);
    csr_write(ADDR_PORT_BURST, 16);
    csr_write(class_address(2, 8), 4);
    for (int k = 0; k < 32; k++) begin
      send(MSG_REQUEST, 8 * k, 200);
      send(MSG_REQUEST, 1280 + 8 * k, 200);
    end
    wait_sent();
    wait_core(300);
    log_enable = 1;
    class_times[2].delete();
    wait_core(3000);
    log_enable = 0;
    check_pacing("class 2 against a busy bank", class_times[2], 4, 32'h1000);
    note($sformatf("class 2 against a busy bank: %0d grants in 3000 cycles", class_times[2].size()));
    if (class_times[2].size() < 3000 * 32'h1000 / 65536 - 8)
      fail($sformatf("class 2 made %0d grants in 3000 cycles at rate 0x1000 against a busy bank",
                     class_times[2].size()));
    csr_write(ADDR_CTRL, 0);
    for (int k = 0; k < 32; k++) begin
      send(MSG_RESET, 8 * k, 0);
      send(MSG_RESET, 1280 + 8 * k, 0);
    end
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("pacing against a busy bank");
    check_served("pacing against a busy bank");
  endtask

  // Long and ragged back-pressure on the grant port
  task automatic test_backpressure();
    longint start;
    cycle_limit = cycle + 40000;
    sweep_enable = 1;
    return_mode = RETURN_EACH;
    return_delay_min = 100;
    return_delay_max = 300;
    start = messages_taken[MSG_REQUEST];
    for (int s = 0; s < 512; s++)
      send(MSG_REQUEST, s, 40);
    wait_requests(start, 512);
    request_gap_percent = 30;
    wait_core(100);

    ready_mode = READY_LOW;
    @(core_tick);
    start = port_grants;
    wait_core(2000);
    if (port_grants != start)
      fail("grant transferred while grant_ready was low");
    ready_mode = READY_HIGH;
    @(core_tick);
    expect_full_rate(500, "after 2000 cycles of back-pressure");

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core(2000);
    ready_mode = READY_PATTERN;
    ready_on = 1;
    ready_off = 7;
    wait_core(1000);
    ready_on = 5;
    ready_off = 300;
    wait_core(1500);
    ready_mode = READY_HIGH;
    @(core_tick);
    expect_full_rate(300, "after ragged back-pressure");

    csr_write(ADDR_CTRL, 0);
    wait_quiet(100);
    check_totals("back-pressure");
  endtask

  // Allowed credit at 2x, 1x and between, with returns held back
  task automatic test_overcommit();
    longint      filtered;
    longint      allowed;
    cycle_limit = cycle + 50000;
    sweep_enable = 0;

    csr_write(ADDR_BDP, 256);
    wait_core(40);
    filtered = 0;
    allowed = allowed_credit(filtered, 256, 32'h4000, 32'h10000);
    csr_expect(ADDR_FILTERED_DEPTH, 32'(filtered), "FILTERED_DEPTH at depth 0");
    csr_expect(ADDR_ALLOWED_CREDIT, 32'(allowed), "ALLOWED_CREDIT at 2x");

    // fill to 2x
    oc_check = 1;
    oc_base = 0;
    oc_limit = allowed;
    oc_grants = 0;
    oc_returns = 0;
    oc_worst = 0;
    for (int s = 0; s < 256; s++)
      send(MSG_REQUEST, s, 20);
    poll_total_credit(3000, allowed);
    wait_quiet(200);
    csr_expect(ADDR_TOTAL_CREDIT, 32'(allowed), "TOTAL_CREDIT filled at 2x");
    check_totals("2x");

    // returns open room again
    return_credit(100);
    wait_quiet(200);
    csr_expect(ADDR_TOTAL_CREDIT, 32'(allowed), "TOTAL_CREDIT refilled at 2x");

    // 1x: the limit falls below the credit in flight
    depth_value = 24'h02_0000;
    wait_core(600);
    filtered = filter_settle(filtered, 32'h2_0000, 4);
    allowed = allowed_credit(filtered, 256, 32'h4000, 32'h10000);
    csr_expect(ADDR_FILTERED_DEPTH, 32'(filtered), "FILTERED_DEPTH at high depth");
    csr_expect(ADDR_ALLOWED_CREDIT, 32'(allowed), "ALLOWED_CREDIT at 1x");
    oc_limit = allowed;
    oc_base = 512;
    oc_grants = 0;
    oc_returns = 0;
    return_credit(300);
    wait_quiet(200);
    csr_expect(ADDR_TOTAL_CREDIT, 32'(allowed), "TOTAL_CREDIT filled at 1x");

    // between the thresholds, where the limit rises again
    filtered = filter_settle(filtered, 32'hA000, 4);
    allowed = allowed_credit(filtered, 256, 32'h4000, 32'h10000);
    oc_base = 256;
    oc_grants = 0;
    oc_returns = 0;
    oc_limit = allowed;
    depth_value = 24'h00_A000;
    wait_core(600);
    csr_expect(ADDR_FILTERED_DEPTH, 32'(filtered), "FILTERED_DEPTH at mid depth");
    csr_expect(ADDR_ALLOWED_CREDIT, 32'(allowed), "ALLOWED_CREDIT at mid depth");
    wait_quiet(200);
    csr_expect(ADDR_TOTAL_CREDIT, 32'(allowed), "TOTAL_CREDIT filled at mid depth");

    // other thresholds and filter shift
    csr_write(ADDR_FILTER_SHIFT, 2);
    csr_write(ADDR_DEPTH_LOW, 32'h1000);
    csr_write(ADDR_DEPTH_HIGH, 32'h3000);
    depth_value = 24'h00_2345;
    wait_core(600);
    filtered = filter_settle(filtered, 32'h2345, 2);
    allowed = allowed_credit(filtered, 256, 32'h1000, 32'h3000);
    csr_expect(ADDR_FILTERED_DEPTH, 32'(filtered), "FILTERED_DEPTH with shift 2");
    csr_expect(ADDR_ALLOWED_CREDIT, 32'(allowed), "ALLOWED_CREDIT with new thresholds");
    oc_base = 384;
    oc_grants = 0;
    oc_returns = 0;
    oc_limit = allowed;
    return_credit(100);
    wait_quiet(200);
    csr_expect(ADDR_TOTAL_CREDIT, 32'(allowed), "TOTAL_CREDIT filled with new thresholds");
    note($sformatf("highest credit in flight seen at the port %0d", oc_worst));

    // everything back
    oc_check = 0;
    csr_write(ADDR_CTRL, 0);
    return_credit(100000);
    wait_quiet(100);
    check_totals("overcommit");
  endtask

  // Bank-0 senders of four rows, the second row holding one of them
  task automatic test_hotspot_rows(bit two_classes);
    int     senders[$];
    longint start[$];
    longint start_grants;
    longint start_cycle;
    longint worst;
    longint least;
    longint most;
    int     least_sender;
    cycle_limit = cycle + 20000;
    sweep_enable = 1;

    set_default_cap(1024);
    if (two_classes) begin
      set_group_class(2, 1);
      set_group_class(3, 1);
    end
    for (int k = 0; k < 8; k++)
      senders.push_back(8 * k);
    senders.push_back(64);
    for (int k = 0; k < 8; k++)
      senders.push_back(128 + 8 * k);
    for (int k = 0; k < 8; k++)
      senders.push_back(192 + 8 * k);
    foreach (senders[i])
      send(MSG_REQUEST, senders[i], 5000);
    wait_sent();
    wait_core(300);

    foreach (senders[i])
      start.push_back(sender_grants[senders[i]]);
    start_grants = port_grants;
    start_cycle = cycle;
    // Bank 0 takes one grant read in three cycles, so 25 senders see a fair gap of about 75 cycles, and 300 allows four times that
    watch_gaps(senders, 300);
    wait_core(6000);
    worst = unwatch_gaps();
    least = 1 << 30;
    most = 0;
    least_sender = -1;
    foreach (senders[i]) begin
      longint count;
      count = sender_grants[senders[i]] - start[i];
      if (count < least) begin
        least = count;
        least_sender = senders[i];
      end
      if (count > most)
        most = count;
    end
    note($sformatf("bank 0 over four rows: %0d grants in %0d cycles, %0d to %0d per sender (fewest %0d), longest gap %0d",
                   port_grants - start_grants, cycle - start_cycle, least, most, least_sender, worst));
    if (two_classes)
      note($sformatf("class 0 %0d grants, class 1 %0d grants", class_count[0], class_count[1]));

    csr_write(ADDR_CTRL, 0);
    foreach (senders[i])
      send(MSG_RESET, senders[i], 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("bank 0 over four rows");
    check_served("bank 0 over four rows");
    check_sender(64);
    check_sender(136);
    check_sender(248);
  endtask

  // All 64 senders of one row, each granted in every window of 128 cycles
  task automatic test_incast_window(int rows, string label);
    int     senders[$];
    int     count;
    longint start;
    longint worst;
    cycle_limit = cycle + 20000;
    sweep_enable = 1;
    count = 64 * rows;

    csr_write(ADDR_BDP, 8192);
    return_mode = RETURN_EACH;
    return_delay_min = 200;
    return_delay_max = 400;
    start = messages_taken[MSG_REQUEST];
    for (int s = 0; s < count; s++) begin
      senders.push_back(s);
      send(MSG_REQUEST, s, 100000);
    end
    wait_requests(start, count);
    wait_core(200);

    // N senders at one grant per cycle see a fair gap of N cycles
    watch_gaps(senders, 2 * count);
    expect_full_rate(4000, label);
    worst = unwatch_gaps();
    note($sformatf("%s: longest gap %0d cycles", label, worst));

    csr_write(ADDR_CTRL, 0);
    wait_returns();
    return_mode = RETURN_NONE;
    for (int s = 0; s < count; s++)
      send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals(label);
    check_served(label);
    check_sender(0);
    check_sender(count - 1);
  endtask

  // ROW SHAPES
  // One class, no cap or overcommit limit reached and no credit returns. Every
  // sender is watched against the sweep's bound of 8 x eligible senders + 1,024,
  // counted here in cycles, which is stricter than counting class grants.
  task automatic run_row_shape(int senders[$], int window, longint limit, string label, output longint worst);
    longint start;
    csr_write(ADDR_CTRL, 0);
    start = messages_taken[MSG_REQUEST];
    foreach (senders[i])
      send(MSG_REQUEST, senders[i], 100000);
    wait_requests(start, senders.size());
    csr_write(ADDR_CTRL, 1);
    watch_gaps(senders, limit);
    wait_core(window);
    worst = unwatch_gaps();

    csr_write(ADDR_CTRL, 0);
    foreach (senders[i])
      send(MSG_RESET, senders[i], 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals(label);
    check_served(label);
  endtask

  task automatic start_row_shapes();
    cycle_limit = cycle + 400000;
    sweep_enable = 1;
    set_default_cap(16'hFFFF);
    csr_write(ADDR_BDP, 32'h400000);
  endtask

  // Two rows with two columns of bank 0, and two more rows' banks kept busy by a third row
  task automatic test_row_pairs();
    int     columns[4] = '{0, 8, 9, 10};
    int     senders[$];
    longint worst;
    start_row_shapes();

    foreach (columns[i]) begin
      senders.push_back(columns[i]);
      senders.push_back(64 + columns[i]);
    end
    run_row_shape(senders, 2500, 8 * senders.size() + 1024, "rows 0 and 1 at columns 0, 8, 9 and 10", worst);
    note($sformatf("rows 0 and 1 at columns 0, 8, 9 and 10: longest gap %0d cycles, bound %0d",
                   worst, 8 * senders.size() + 1024));

    senders.delete();
    for (int s = 0; s < 128; s++)
      senders.push_back(s);
    for (int k = 0; k < 4; k++)
      senders.push_back(128 + 8 * k);
    run_row_shape(senders, 3500, 8 * senders.size() + 1024, "rows 0 and 1 full, row 2 in bank 0", worst);
    note($sformatf("rows 0 and 1 full, row 2 in bank 0: longest gap %0d cycles, bound %0d",
                   worst, 8 * senders.size() + 1024));

    // bank 0 kept busy by an earlier pick in the pipeline
    senders = '{8, 72, 73};
    for (int s = 128; s < 192; s++)
      senders.push_back(s);
    run_row_shape(senders, 3500, 8 * senders.size() + 1024, "row 0 at 8, row 1 at 8 and 9, row 2 full", worst);
    note($sformatf("row 0 at 8, row 1 at 8 and 9, row 2 full: longest gap %0d cycles, bound %0d",
                   worst, 8 * senders.size() + 1024));

    // a class-1 row in bank 0 that takes every reservation of bank 0
    // Both classes have weight 1 and are always ready, so each gets half of
    // the grants, and the bound in cycles is doubled.
    set_group_class(1, 1);
    senders = '{0, 1, 2, 3, 64, 72, 80, 88};
    run_row_shape(senders, 4000, 2 * (8 * senders.size() + 1024), "row 0 at 0 to 3, class-1 row 1 in bank 0", worst);
    note($sformatf("row 0 at 0 to 3, class-1 row 1 in bank 0: longest gap %0d cycles, bound %0d",
                   worst, 2 * (8 * senders.size() + 1024)));
    senders.delete();
    for (int s = 0; s < 64; s++)
      senders.push_back(s);
    senders.push_back(64);
    senders.push_back(72);
    senders.push_back(80);
    senders.push_back(88);
    run_row_shape(senders, 5000, 2 * (8 * senders.size() + 1024), "row 0 full, class-1 row 1 in bank 0", worst);
    note($sformatf("row 0 full, class-1 row 1 in bank 0: longest gap %0d cycles, bound %0d",
                   worst, 2 * (8 * senders.size() + 1024)));
    set_group_class(1, 0);
  endtask

  // Rows holding every column of banks 2 to 5, two credits each, then every
  // sender at one credit. A bank reservation left on a row that has gone
  // inactive would close its bank for good.
  task automatic test_inactive_reservation();
    int     rows[8] = '{13, 27, 30, 31, 54, 56, 57, 58};
    int     senders[$];
    longint start;
    cycle_limit = cycle + 60000;
    sweep_enable = 1;
    set_default_cap(16'hFFFF);
    csr_write(ADDR_BDP, 32'h7FFFFF);

    foreach (rows[r])
      for (int column = 0; column < 64; column++)
        if ((column % 8) inside {[2:5]})
          senders.push_back(64 * rows[r] + column);
    start = port_grants;
    foreach (senders[i])
      send(MSG_REQUEST, senders[i], 2);
    wait_port_grants(start + 2 * senders.size(), 4000, "four banks of eight rows at two credits");
    if (port_grants < start + 2 * senders.size()) begin
      show_stranded();
      check_sender(3747);
      check_sender(3763);
    end
    wait_quiet(100);
    check_totals("four banks of eight rows at two credits");
    check_served("four banks of eight rows at two credits");

    start = port_grants;
    for (int s = 0; s < NUM_SENDERS; s++)
      send(MSG_REQUEST, s, 1);
    wait_port_grants(start + NUM_SENDERS, 12000, "every sender at one credit");
    if (port_grants < start + NUM_SENDERS)
      show_stranded();
    wait_quiet(100);
    check_totals("every sender at one credit");
    check_served("every sender at one credit");
  endtask

  // A class-1 row in bank 5 whose reads another row's reservations empty. The
  // bound is read in grants of the sender's class, as the interface states it.
  task automatic test_reserve_share();
    int     senders[7] = '{1931, 1933, 1949, 1965, 259, 275, 1077};
    int     sender_class[7] = '{0, 0, 0, 0, 1, 1, 1};
    longint bound[2] = '{8 * 4 + 1024, 8 * 3 + 1024};
    longint mark[7];
    longint seen[7];
    longint worst[2];
    longint start[2];
    bit     reported;
    cycle_limit = cycle + 40000;
    sweep_enable = 1;
    set_default_cap(16'hFFFF);
    csr_write(ADDR_BDP, 32'h7FFFFF);
    set_group_class(4, 1);
    set_group_class(16, 1);

    csr_write(ADDR_CTRL, 0);
    foreach (senders[i])
      send(MSG_REQUEST, senders[i], 100000);
    wait_sent();
    wait_core(100);
    for (int c = 0; c < 2; c++) begin
      start[c] = class_count[c];
      worst[c] = 0;
    end
    foreach (senders[i]) begin
      mark[i] = class_count[sender_class[i]];
      seen[i] = sender_grants[senders[i]];
    end
    csr_write(ADDR_CTRL, 1);

    reported = 0;
    repeat (8000) begin
      @(core_tick);
      foreach (senders[i]) begin
        int     c;
        longint gap;
        c = sender_class[i];
        if (sender_grants[senders[i]] != seen[i]) begin
          seen[i] = sender_grants[senders[i]];
          mark[i] = class_count[c];
        end
        gap = class_count[c] - mark[i];
        if (gap > worst[c])
          worst[c] = gap;
        if (gap > bound[c] && !reported) begin
          fail($sformatf("class-1 row in a reserved bank: sender %0d not granted while class %0d made %0d grants (bound %0d)",
                         senders[i], c, gap, bound[c]));
          reported = 1;
        end
      end
    end
    note($sformatf("class-1 row in a reserved bank: longest gap %0d class-0 grants and %0d class-1 grants, class 0 %0d grants, class 1 %0d grants",
                   worst[0], worst[1], class_count[0] - start[0], class_count[1] - start[1]));

    csr_write(ADDR_CTRL, 0);
    foreach (senders[i])
      send(MSG_RESET, senders[i], 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("class-1 row in a reserved bank");
    check_served("class-1 row in a reserved bank");
    set_group_class(4, 0);
    set_group_class(16, 0);
  endtask

  // Random sparse rows over few banks, one short trial each
  // Every second shape spreads its rows over two classes of weight 1, which
  // halves each class's share of the grants, so its bound in cycles is doubled.
  task automatic test_row_shapes_random();
    int     trials;
    int     seed;
    longint worst;
    longint worst_all;
    int     worst_trial;
    start_row_shapes();
    trials = 16;
    seed = 1;
    void'($value$plusargs("shape_trials=%d", trials));
    void'($value$plusargs("shape_seed=%d", seed));
    void'($urandom(seed));
    worst_all = 0;
    worst_trial = -1;

    for (int trial = 0; trial < trials; trial++) begin
      int    senders[$];
      int    rows[$];
      int    banks[$];
      int    row_count;
      int    bank_count;
      int    classes;
      int    row_class[8];
      longint limit;
      string shape;
      row_count = $urandom_range(8, 2);
      bank_count = $urandom_range(3, 1);
      while (rows.size() < row_count) begin
        int row;
        row = $urandom_range(63);
        if (!(row inside {rows}))
          rows.push_back(row);
      end
      while (banks.size() < bank_count) begin
        int bank;
        bank = $urandom_range(7);
        if (!(bank inside {banks}))
          banks.push_back(bank);
      end

      shape = "";
      classes = trial % 2 + 1;
      foreach (rows[r]) begin
        int columns;
        int placed;
        columns = $urandom_range(5, 1);
        placed = 0;
        row_class[r] = $urandom_range(classes - 1);
        if (row_class[r] != 0)
          set_group_class(rows[r], row_class[r]);
        shape = {shape, $sformatf(" row %0d (class %0d):", rows[r], row_class[r])};
        while (placed < columns) begin
          int column;
          column = banks[$urandom_range(bank_count - 1)] + 8 * $urandom_range(7);
          if (!((64 * rows[r] + column) inside {senders})) begin
            senders.push_back(64 * rows[r] + column);
            shape = {shape, $sformatf(" %0d", column)};
            placed++;
          end
        end
      end

      limit = classes * (8 * senders.size() + 1024);
      run_row_shape(senders, limit + 500, limit, $sformatf("row shape %0d", trial), worst);
      note($sformatf("row shape %0d,%s: longest gap %0d cycles, bound %0d", trial, shape, worst, limit));
      foreach (rows[r])
        if (row_class[r] != 0)
          set_group_class(rows[r], 0);
      if (worst > worst_all) begin
        worst_all = worst;
        worst_trial = trial;
      end
    end
    note($sformatf("%0d row shapes: longest gap %0d cycles, in shape %0d", trials, worst_all, worst_trial));
  endtask

  // CLASS AND SENDER BOUNDS
  // A class waits in grants of the block, counted at the port, and a sender in
  // grants of its class, each from its last grant.

  // Sum of the class weights, a weight of 0 counting as 1
  task automatic read_weight_sum(output longint sum);
    logic [31:0] value;
    sum = 0;
    for (int c = 0; c < num_classes; c++) begin
      csr_read(class_address(c, 0), value);
      sum += (value[7:0] == 0) ? 1 : value[7:0];
    end
  endtask

  function void start_bounds();
    class_failed = 0;
    sender_failed = 0;
    class_worst = 0;
    class_worst_class = -1;
    sender_worst = 0;
    sender_worst_sender = -1;
    sender_worst_limit = 0;
  endfunction

  // Waits start at the call, with every listed sender already eligible
  function automatic void arm_bounds(int senders[$], longint weight_sum);
    int eligible[MAX_CLASSES];
    for (int c = 0; c < MAX_CLASSES; c++)
      eligible[c] = 0;
    bound_senders = senders;
    bound_classes.delete();
    foreach (senders[i]) begin
      int c;
      c = model.group_class[senders[i] >> 6];
      if (eligible[c] == 0)
        bound_classes.push_back(c);
      eligible[c]++;
      sender_mark[senders[i]] = class_count[c];
      sender_seen[senders[i]] = sender_grants[senders[i]];
    end
    class_limit = weight_sum + 1024;
    foreach (bound_classes[i]) begin
      int c;
      c = bound_classes[i];
      sender_limit[c] = 8 * eligible[c] + 1024;
      class_mark[c] = port_grants;
      class_seen[c] = class_count[c];
    end
  endfunction

  function void judge_class(string label, int c, longint count, bit open);
    if (count > class_worst) begin
      class_worst = count;
      class_worst_class = c;
    end
    if (count > class_limit && !class_failed) begin
      fail($sformatf("%s: class %0d %s %0d grants of the block, bound %0d", label, c,
                     open ? string'("still waiting after") : string'("granted after"), count, class_limit));
      class_failed = 1;
    end
  endfunction

  function automatic void judge_sender(string label, int s, longint count, bit open);
    int c;
    c = model.group_class[s >> 6];
    if (count > sender_worst) begin
      sender_worst = count;
      sender_worst_sender = s;
      sender_worst_limit = sender_limit[c];
    end
    if (count > sender_limit[c] && !sender_failed) begin
      fail($sformatf("%s: sender %0d %s %0d grants of class %0d, bound %0d", label, s,
                     open ? string'("still waiting after") : string'("granted after"), count, c,
                     sender_limit[c]));
      sender_failed = 1;
    end
  endfunction

  // Called once per cycle, since a count moves by at most one grant in a cycle
  function automatic void update_bounds(string label, bit closing);
    foreach (bound_classes[i]) begin
      int c;
      c = bound_classes[i];
      if (class_count[c] != class_seen[c]) begin
        judge_class(label, c, port_grants - 1 - class_mark[c], 0);
        class_seen[c] = class_count[c];
        class_mark[c] = port_grants;
      end
      else if (closing) begin
        judge_class(label, c, port_grants - class_mark[c], 1);
      end
    end
    foreach (bound_senders[i]) begin
      int s;
      int c;
      s = bound_senders[i];
      c = model.group_class[s >> 6];
      if (sender_grants[s] != sender_seen[s]) begin
        judge_sender(label, s, class_count[c] - 1 - sender_mark[s], 0);
        sender_seen[s] = sender_grants[s];
        sender_mark[s] = class_count[c];
      end
      else if (closing) begin
        judge_sender(label, s, class_count[c] - sender_mark[s], 1);
      end
    end
  endfunction

  task automatic watch_bounds(int cycles, string label);
    longint first;
    longint start[MAX_CLASSES];
    string  text;
    first = port_grants;
    foreach (bound_classes[i])
      start[bound_classes[i]] = class_count[bound_classes[i]];
    repeat (cycles) begin
      @(core_tick);
      update_bounds(label, 0);
    end
    update_bounds(label, 1);
    text = "";
    foreach (bound_classes[i])
      text = {text, $sformatf(", class %0d %0d", bound_classes[i],
                              class_count[bound_classes[i]] - start[bound_classes[i]])};
    note($sformatf("%s: %0d grants in %0d cycles%s", label, port_grants - first, cycles, text));
    if (port_grants - first <= class_limit)
      fail($sformatf("%s: %0d grants in %0d cycles, too few to test the class bound of %0d",
                     label, port_grants - first, cycles, class_limit));
  endtask

  function void note_bounds(string label, longint start);
    note($sformatf("%s: longest class wait %0d grants of the block (class %0d, bound %0d), longest sender wait %0d grants of its class (sender %0d, bound %0d), %0d cycles",
                   label, class_worst, class_worst_class, class_limit, sender_worst,
                   sender_worst_sender, sender_worst_limit, cycle - start));
  endfunction

  // Credit returns of 0 and sender resets for idle senders in the banks of the shape
  // They change no eligibility and only keep the request paths of those banks busy.
  function automatic void start_background(int senders[$], int percent, int unsigned seed);
    bit in_shape[NUM_SENDERS];
    bit in_bank[8];
    for (int s = 0; s < NUM_SENDERS; s++)
      in_shape[s] = 0;
    for (int b = 0; b < 8; b++)
      in_bank[b] = 0;
    foreach (senders[i]) begin
      in_shape[senders[i]] = 1;
      in_bank[senders[i] % 8] = 1;
    end
    background_senders.delete();
    for (int s = 0; s < NUM_SENDERS; s++)
      if (in_bank[s % 8] && !in_shape[s])
        background_senders.push_back(s);
    if (seed == 0)
      fail("background traffic seed 0");

    // The first draws are dropped, since they stay small for a small seed
    background_state = seed;
    repeat (32)
      void'(background_next());
    background_percent = percent;
    background_enable = 1;
  endfunction

  function automatic void add_columns(ref int senders[$], input int row, input int columns[$]);
    foreach (columns[i])
      senders.push_back(64 * row + columns[i]);
  endfunction

  // Seeds of the background traffic, three per part
  function automatic void traffic_seeds(ref int unsigned seeds[3]);
    int unsigned first;
    if ($value$plusargs("traffic_seed=%d", first))
      for (int i = 0; i < 3; i++)
        seeds[i] = first + i;
  endfunction

  // No cap, credit limit or pacing within reach, and the grant port always ready.
  // The sweep stays off, because the parts check the same sender bound themselves.
  task automatic start_classes(int weight);
    sweep_enable = 0;
    ready_mode = READY_HIGH;
    depth_mode = 0;
    depth_value = '0;
    request_gap_percent = 0;
    csr_write(ADDR_BDP, 32'h7F_FFFF);
    set_default_cap(16'hFFFF);
    for (int c = 0; c < num_classes; c++)
      csr_write(class_address(c, 0), (c == 0) ? weight : 1);
  endtask

  task automatic restore_classes(int rows[$]);
    foreach (rows[i])
      set_group_class(rows[i], 0);
    for (int c = 0; c < num_classes; c++)
      csr_write(class_address(c, 0), 1);
    set_default_cap(64);
    csr_write(ADDR_BDP, 2048);
  endtask

  // Grants stopped, the shape reset, and the block idle and compared with the model
  task automatic clear_shape(int senders[$], string label);
    background_enable = 0;
    csr_write(ADDR_CTRL, 0);
    foreach (senders[i])
      send(MSG_RESET, senders[i], 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals(label);
    check_served(label);
  endtask

  // Classes behind another class's reservations
  // With every sender in bank 5, the row reservations of one class can empty
  // the picks of the others.
  task automatic test_reserved_class();
    int     class_one[$] = '{15, 26, 29};
    int     class_two[$] = '{19, 36, 55, 58};
    int     senders[$];
    longint weights;
    longint start;
    string  label;
    start = cycle;
    cycle_limit = cycle + 40000;
    start_classes(1);
    foreach (class_one[i])
      set_group_class(class_one[i], 1);
    foreach (class_two[i])
      set_group_class(class_two[i], 2);

    add_columns(senders, 29, '{13, 45});
    add_columns(senders, 58, '{13, 21, 29, 37, 53});
    add_columns(senders, 15, '{5, 21, 29, 37, 61});
    add_columns(senders, 55, '{5, 13, 21, 29, 37});
    add_columns(senders, 34, '{5, 21, 29, 53});
    add_columns(senders, 36, '{5, 21, 29});
    add_columns(senders, 19, '{21, 29, 37, 53});
    add_columns(senders, 26, '{13, 37, 45, 61});
    senders.sort();
    read_weight_sum(weights);
    start_bounds();

    // requests taken before the grants start
    label = "bank 5 classes, requests before grants";
    csr_write(ADDR_CTRL, 0);
    foreach (senders[i])
      send(MSG_REQUEST, senders[i], 1000000);
    wait_sent();
    wait_core(100);
    arm_bounds(senders, weights);
    csr_write(ADDR_CTRL, 1);
    watch_bounds(12000, label);
    clear_shape(senders, label);

    // requests one per cycle under grants
    // The waits start 300 cycles after the last request is taken, the time that
    // the sweep also allows, because a request can wait behind grant reads at its bank.
    label = "bank 5 classes, requests under grants";
    foreach (senders[i])
      send(MSG_REQUEST, senders[i], 1000000);
    wait_sent();
    wait_core(300);
    arm_bounds(senders, weights);
    watch_bounds(12000, label);
    clear_shape(senders, label);

    note_bounds("bank 5 classes", start);
    restore_classes({class_one, class_two});
  endtask

  // Reservation left standing after a full-bank read
  // The shape runs under three traffic patterns, because the fault depends on
  // where the background fills a bank's request path.
  task automatic test_full_bank_reservation();
    int          class_rows[$] = '{1, 3, 4, 5, 6, 7, 8, 9};
    int unsigned seeds[3] = '{211, 212, 213};
    int          senders[$];
    longint      weights;
    longint      start;
    start = cycle;
    cycle_limit = cycle + 60000;
    traffic_seeds(seeds);
    start_classes(255);
    foreach (class_rows[i])
      set_group_class(class_rows[i], 1);

    senders.push_back(0);
    add_columns(senders, 2, '{0, 1, 2, 3, 4, 5, 6, 7, 10, 11, 12, 13, 14, 15});
    add_columns(senders, 1, '{0, 1});
    add_columns(senders, 3, '{2, 3});
    add_columns(senders, 4, '{4, 5});
    add_columns(senders, 5, '{6, 7});
    add_columns(senders, 6, '{10, 11});
    add_columns(senders, 7, '{12, 13});
    add_columns(senders, 8, '{14, 15});
    add_columns(senders, 9, '{18, 19});
    senders.sort();
    read_weight_sum(weights);
    start_bounds();

    foreach (seeds[pattern]) begin
      string label;
      label = $sformatf("full-bank reservation, traffic seed %0d", seeds[pattern]);
      start_background(senders, 39, seeds[pattern]);
      foreach (senders[i])
        send(MSG_REQUEST, senders[i], 1000000);
      wait_sent();
      wait_core(300);
      arm_bounds(senders, weights);
      watch_bounds(12000, label);
      clear_shape(senders, label);
    end

    note_bounds("full-bank reservation", start);
    restore_classes(class_rows);
  endtask

  // Rows alternating under a standing reservation
  task automatic test_alternating_rows();
    int          class_rows[$];
    int unsigned seeds[3] = '{1, 2, 3};
    int          senders[$];
    longint      weights;
    longint      start;
    start = cycle;
    cycle_limit = cycle + 60000;
    traffic_seeds(seeds);
    start_classes(255);
    for (int row = 6; row < 46; row++) begin
      class_rows.push_back(row);
      set_group_class(row, 1);
    end

    senders.push_back(0);
    senders.push_back(65);
    for (int row = 2; row < 6; row++)
      add_columns(senders, row, '{2, 3, 4, 5, 6, 7, 10, 11, 12, 13, 14, 15});
    foreach (class_rows[i])
      add_columns(senders, class_rows[i], '{0, 1});
    senders.sort();
    read_weight_sum(weights);
    start_bounds();

    foreach (seeds[pattern]) begin
      string label;
      label = $sformatf("rows alternating, traffic seed %0d", seeds[pattern]);
      csr_write(ADDR_CTRL, 0);
      foreach (senders[i])
        send(MSG_REQUEST, senders[i], 1000000);
      wait_sent();
      wait_core(100);
      start_background(senders, 11, seeds[pattern]);
      arm_bounds(senders, weights);
      csr_write(ADDR_CTRL, 1);
      watch_bounds(10000, label);
      clear_shape(senders, label);
    end

    note_bounds("rows alternating", start);
    restore_classes(class_rows);
  endtask

  // A class with one token and no refill against a full class, in bank 0
  task automatic test_reserve_tokens();
    int order[3][2] = '{'{0, 67}, '{67, 0}, '{0, 67}};
    int spacing[3] = '{0, 0, 6};
    cycle_limit = cycle + 60000;
    sweep_enable = 1;

    for (int round = 0; round < 3; round++) begin
      longint start;
      longint class_start;
      longint zero_start;
      longint other_start;
      longint fewest;

      // every round starts from a core reset, since class 1 only ever holds one token
      if (round != 0) begin
        clear_traffic();
        core_reset_pulse(8);
      end
      set_group_class(0, 1);
      set_group_class(1, 1);
      csr_write(class_address(1, 4), 0);
      csr_write(class_address(1, 8), 1);

      return_mode = RETURN_EACH;
      return_delay_min = 600;
      return_delay_max = 1000;
      start = messages_taken[MSG_REQUEST];
      for (int s = 128; s < NUM_SENDERS; s++)
        send(MSG_REQUEST, s, 16);
      wait_requests(start, NUM_SENDERS - 128);
      wait_core(300);

      class_start = class_count[1];
      zero_start = sender_grants[0];
      other_start = sender_grants[67];
      send(MSG_REQUEST, order[round][0], 50);
      wait_core(spacing[round]);
      send(MSG_REQUEST, order[round][1], 50);
      wait_core(1000);

      // Bank 0 holds an eighth of class 0, so about 125 of 1000 grants are its own and fewer than 60 means it is held closed
      fewest = 1000;
      for (int window = 0; window < 5; window++) begin
        longint count;
        count = bank_grants[0][0];
        wait_core(1000);
        count = bank_grants[0][0] - count;
        if (count < fewest)
          fewest = count;
        if (count < 60)
          fail($sformatf("round %0d: class 0 bank 0 has %0d grants in window %0d of 1000 cycles",
                         round, count, window));
      end
      note($sformatf("round %0d: class 0 bank 0 at least %0d grants per 1000 cycles, class 1 %0d grants, sender 0 %0d, sender 67 %0d",
                     round, fewest, class_count[1] - class_start, sender_grants[0] - zero_start,
                     sender_grants[67] - other_start));
      if (class_count[1] - class_start > 1)
        fail($sformatf("round %0d: class 1 made %0d grants from a burst of 1 with no refill",
                       round, class_count[1] - class_start));
    end

    // The sweep's bound shrinks as the resets take effect, while CTRL keeps the
    // senders still waiting from being granted, so it is stopped here.
    sweep_enable = 0;
    csr_write(ADDR_CTRL, 0);
    wait_returns();
    return_mode = RETURN_NONE;
    for (int s = 0; s < NUM_SENDERS; s++)
      if (s >= 128 || s == 0 || s == 67)
        send(MSG_RESET, s, 0);
    wait_sent();
    csr_write(ADDR_CTRL, 1);
    wait_quiet(100);
    check_totals("class 1 without tokens");
    check_served("class 1 without tokens");
    check_sender(0);
    check_sender(67);
    check_sender(128);
    check_sender(4088);
  endtask

  // Core reset at every core cycle of a register access, up to past its acknowledge
  task automatic test_core_reset_ack();
    logic [31:0] value;
    realtime     requested;
    int          latency;
    int          before_count[2];
    int          after_count[2];
    int          last_after[2];
    cycle_limit = cycle + 120000;
    sweep_enable = 1;
    if (!csr_judging)
      fail("register-port monitor not armed");

    // acknowledge latency in core cycles
    send(MSG_REQUEST, 9, 3);
    wait_grants(9, 3);
    @(csr_tick);
    requested = $realtime;
    csr_read(ADDR_STAT_GRANTS, value);
    latency = int'((ack_time - requested) / (core_period * 1ns)) + 1;
    note($sformatf("STAT_GRANTS %0d acknowledged %0d core cycles after the request", value, latency));

    for (int write = 0; write < 2; write++) begin
      before_count[write] = 0;
      after_count[write] = 0;
      last_after[write] = -1;
      for (int offset = 0; offset <= latency + 6; offset++) begin
        bit acked_before;
        reset_at_access(write, offset, acked_before);
        if (acked_before) begin
          before_count[write]++;
        end
        else begin
          after_count[write]++;
          last_after[write] = offset;
        end
      end
    end
    note($sformatf("read: %0d acknowledged before the reset, %0d performed after it, the last at offset %0d",
                   before_count[0], after_count[0], last_after[0]));
    note($sformatf("write: %0d acknowledged before the reset, %0d performed after it, the last at offset %0d",
                   before_count[1], after_count[1], last_after[1]));
    for (int write = 0; write < 2; write++)
      if (before_count[write] == 0 || after_count[write] == 0)
        fail($sformatf("the %s sweep did not reach both outcomes", write ? "write" : "read"));

    csr_write(ADDR_CTRL, 1);
    send(MSG_REQUEST, 9, 4);
    wait_quiet(100);
    check_totals("core reset at an acknowledge");
    check_sender(9);
  endtask

  // One access (a read of STAT_GRANTS or a write of CTRL = 0) with a core reset offset core cycles after its request
  task automatic reset_at_access(bit write, int offset, output bit acked_before);
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] expected;
    longint      counted;
    bit          done;
    realtime     reset_time;
    realtime     init_end;

    counted = 0;
    if (!write) begin
      send(MSG_REQUEST, 9, 2 + offset % 5);
      wait_grants(9, sender_grants[9] + 2 + offset % 5);
      wait_core(20);
      counted = model.grants;
    end

    @(csr_tick);
    fork
      csr_access(write, write ? ADDR_CTRL : ADDR_STAT_GRANTS, 0, value, done);
      begin
        wait_core(offset);
        #0.37ns;
        rst_core_n = 1'b0;
        reset_time = $realtime;
        request_pause = 1;
        wait_core(6);
        #0.29ns;
        rst_core_n = 1'b1;
        core_release_time = $realtime;
        request_pause = 0;
      end
    join
    acked_before = 0;
    if (!done) begin
      fail($sformatf("%s at reset offset %0d not completed", write ? "write" : "read", offset));
      return;
    end

    // An acknowledge that crosses from before the reset is seen within a few clk_csr
    // cycles of it. One seen later but before initialisation ends was given in reset.
    init_end = core_release_time + INIT_CYCLES * core_period * 1ns;
    acked_before = ack_time < init_end;
    if (acked_before && ack_time > reset_time + 40ns)
      fail($sformatf("offset %0d: acknowledge %0.1f ns into the core reset, before initialisation ended",
                     offset, (ack_time - reset_time) / 1ns));

    if (!write) begin
      expected = acked_before ? 32'(counted) : 0;
      if (value !== expected)
        fail($sformatf("offset %0d: STAT_GRANTS reads %0d, expected %0d for an access %s",
                       offset, value, expected,
                       acked_before ? "acknowledged before the reset" : "performed after initialisation"));
    end
    else begin
      csr_read(ADDR_CTRL, control);
      expected = acked_before ? 1 : 0;
      if (control !== expected)
        fail($sformatf("offset %0d: CTRL reads %0d after the reset, expected %0d for a write %s",
                       offset, control, expected,
                       acked_before ? "acknowledged before the reset" : "performed after initialisation"));
    end
  endtask

  // DEFAULT_CAP raised under a sender held at it
  task automatic test_default_cap();
    longint earlier;
    cycle_limit = cycle + 10000;
    sweep_enable = 1;

    send(MSG_REQUEST, 5, 100);
    wait_grants(5, 64);
    wait_quiet(100);
    if (sender_grants[5] != 64)
      fail($sformatf("sender 5 granted %0d times under DEFAULT_CAP 64", sender_grants[5]));
    check_sender(5);

    // the write alone evaluates no sender
    set_default_cap(128);
    earlier = sender_grants[5];
    wait_core(500);
    if (sender_grants[5] != earlier)
      fail("sender 5 granted after DEFAULT_CAP was raised, with no message for it");
    check_sender(5);
    wait_core(200);
    if (sender_grants[5] != earlier)
      fail("sender 5 granted after a read of its state");

    // its next return lets it run to the new cap
    send(MSG_RETURN, 5, 1);
    for (int k = 0; k < 2000 && sender_grants[5] < 100; k++)
      @(core_tick);
    if (sender_grants[5] != 100)
      fail($sformatf("sender 5 has %0d of 100 grants after a return under DEFAULT_CAP 128", sender_grants[5]));
    wait_quiet(100);
    check_sender(5);
    check_totals("DEFAULT_CAP raised");
    check_served("DEFAULT_CAP raised");
  endtask

  // Return up to count credits, one unit per message, from senders that hold them
  function void return_credit(longint count);
    longint done;
    done = 0;
    for (int s = 0; s < NUM_SENDERS && done < count; s++)
      while (remote_unreturned[s] > 0 && done < count) begin
        send(MSG_RETURN, s, 1);
        remote_unreturned[s]--;
        done++;
      end
  endfunction

  // Reads of TOTAL_CREDIT while the credit in flight rises
  task automatic poll_total_credit(longint cycles, longint limit);
    logic [31:0] value;
    longint      stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      csr_read(ADDR_TOTAL_CREDIT, value);
      if (value > limit)
        fail($sformatf("TOTAL_CREDIT %0d above the allowed %0d", value, limit));
    end
  endtask

  // RUN
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    // inputs and bench state, explicitly, so that no start value matters
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    grant_ready = 1'b0;
    rxbuf_depth = '0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    errors = 0;
    max_errors = 40;
    void'($value$plusargs("max_errors=%d", max_errors));
    cycle = 0;
    cycle_limit = 20000;
    reset_edges = 0;
    release_edges = 0;
    core_judging = 0;
    core_release_time = 0;
    grant_stalled = 0;
    grant_stalled_data = '0;
    ring_count = 0;
    request_pause = 0;
    request_gap_percent = 0;
    flood_enable = 0;
    for (int i = 0; i < 4; i++)
      messages_taken[i] = 0;
    return_mode = RETURN_NONE;
    return_delay_min = 1;
    return_delay_max = 1;
    packet_size = 1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_on = 1;
    ready_off = 0;
    depth_mode = 0;
    depth_value = '0;
    port_grants = 0;
    last_port_grant = 0;
    for (int s = 0; s < NUM_SENDERS; s++) begin
      packet_count[s] = 0;
      remote_unreturned[s] = 0;
      sender_grants[s] = 0;
      last_grant[s] = 0;
    end
    for (int c = 0; c < MAX_CLASSES; c++)
      class_count[c] = 0;
    log_enable = 0;
    lone_sender = -1;
    lone_max_gap = 0;
    lone_min_gap = 0;
    watch_sender = -1;
    watch_limit = 0;
    watch_since = 0;
    watch_worst = 0;
    sweep_enable = 0;
    oc_check = 0;
    oc_base = 0;
    oc_limit = 0;
    oc_grants = 0;
    oc_returns = 0;
    oc_worst = 0;
    change_count = 0;
    change_cap = 0;
    changes = 0;
    for (int c = 0; c < MAX_CLASSES; c++)
      for (int b = 0; b < 8; b++)
        bank_grants[c][b] = 0;
    gap_enable = 0;
    gap_limit = 0;
    gap_worst = 0;
    for (int s = 0; s < NUM_SENDERS; s++) begin
      gap_watched[s] = 0;
      gap_mark[s] = 0;
    end
    csr_reset_edges = 0;
    csr_release_edges = 0;
    csr_judging = 0;
    csr_abort = 0;
    ack_previous = 0;
    rdata_previous = '0;
    fork_done = 0;
    fork_value = '0;
    fork_busy = 0;
    fork_write = 0;
    fork_address = '0;
    fork_data = '0;
    access_acked = 0;
    ack_time = 0;
    background_enable = 0;
    background_percent = 0;
    background_state = 1;
    class_limit = 0;
    class_failed = 0;
    sender_failed = 0;
    class_worst = 0;
    class_worst_class = -1;
    sender_worst = 0;
    sender_worst_sender = -1;
    sender_worst_limit = 0;
    for (int c = 0; c < MAX_CLASSES; c++) begin
      sender_limit[c] = 0;
      class_mark[c] = 0;
      class_seen[c] = 0;
    end
    for (int s = 0; s < NUM_SENDERS; s++) begin
      sender_mark[s] = 0;
      sender_seen[s] = 0;
    end
    num_classes = 8;
    model = new(MAX_CLASSES);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_up();
    case (test_name)
      "workload":     test_workload();
      "lone":         test_lone();
      "hotspot": begin
        test_hotspot();
        next_part();
        test_hotspot_rows(0);
        next_part();
        test_hotspot_rows(1);
        next_part();
        test_row_pairs();
        next_part();
        test_inactive_reservation();
        next_part();
        test_reserve_share();
        next_part();
        test_row_shapes_random();
      end
      "incast": begin
        test_incast();
        next_part();
        test_incast_window(1, "row 0 incast");
        next_part();
        test_incast_window(2, "rows 0 and 1 incast");
      end
      "caplimit": begin
        test_caplimit();
        next_part();
        test_default_cap();
      end
      "remap": begin
        test_reserved_class();
        next_part();
        test_full_bank_reservation();
        next_part();
        test_alternating_rows();
        next_part();
        test_remap();
      end
      "core_reset": begin
        test_core_reset();
        next_part();
        test_core_reset_ack();
      end
      "returns":      test_returns();
      "csr_reset":    test_csr_reset();
      "pacing": begin
        test_pacing();
        next_part();
        test_reserve_tokens();
      end
      "backpressure": test_backpressure();
      "overcommit":   test_overcommit();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d grants, %0d messages", port_grants,
                   messages_taken[0] + messages_taken[1] + messages_taken[2] + messages_taken[3]));
    finish_run();
  end

endmodule
