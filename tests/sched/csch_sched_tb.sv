// Scheduler alone against a simple bank model, with random and directed row shapes.
module csch_sched_tb #(
  parameter int C = 4
);
  import csch_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic init_done;
  logic enable = 0;
  logic [C*8-1:0] class_weight;
  logic class_map_we = 0;
  logic [5:0] class_map_group = 0;
  logic [CLASS_W-1:0] class_map_class = 0;
  logic [C-1:0] class_ready = '1;
  logic pick_valid, drop_valid;
  logic [CLASS_W-1:0] pick_class, drop_class;
  logic [NUM_BANKS-1:0] cmd_valid;
  logic [SENDER_W-1:0] cmd_sender;
  logic [CLASS_W-1:0] cmd_class;
  logic [NUM_BANKS-1:0] bank_full = 0;
  logic [NUM_BANKS-1:0] res_valid = 0, res_made = 0, res_eligible = 0;
  logic [NUM_BANKS*SENDER_W-1:0] res_sender = 0;
  logic [NUM_BANKS*CLASS_W-1:0] res_class = 0;
  logic [NUM_BANKS*PAYLOAD_W-1:0] res_payload = 0;
  logic done_valid, done_made;
  logic [CLASS_W-1:0] done_class;
  logic [PAYLOAD_W-1:0] done_payload;
  logic [NUM_BANKS-1:0] upd_valid = 0;
  logic [NUM_BANKS*SENDER_W-1:0] upd_sender = 0;
  logic [NUM_BANKS-1:0] upd_set = 0;
  logic [NUM_BANKS-1:0] upd_ready;

  logic [7:0] weights [C];
  int ready_pct = 100;
  for (genvar c = 0; c < C; c++) begin : g_w
    assign class_weight[c*8 +: 8] = weights[c];
  end

  csch_sched #(.NUM_CLASSES(C)) dut (
    .clk, .rst, .scan_en(1'b0), .init_done, .enable,
    .class_weight, .class_map_we, .class_map_group, .class_map_class,
    .class_ready, .port_ready(1'b1), .room_ready(1'b1), .oc_ready(1'b1),
    .pick_valid, .pick_class, .drop_valid, .drop_class,
    .cmd_valid, .cmd_sender, .cmd_class, .bank_full,
    .res_valid, .res_made, .res_eligible, .res_sender, .res_class, .res_payload,
    .done_valid, .done_made, .done_class, .done_payload,
    .upd_valid, .upd_sender, .upd_set, .upd_ready);

  // MODEL
  longint outstanding [4096];
  int     sender_class [4096];
  int     group_class [64];
  longint last_ref [4096];
  longint last_cycle [4096];
  longint grants [4096];
  longint class_grants [C];
  int     class_members [C];
  int     class_senders [C][$];
  longint cycle = 0;
  longint last_grant_cycle = 0;
  int     upd_q [NUM_BANKS][$];
  int     pipe_valid [4];
  int     pipe_sender [4];
  int     pipe_class [4];
  int     req_q [$];
  longint req_amount [4096];
  int     full_pct = 0;
  int     trace = 0;
  int     fail = 0;
  longint worst_gap = 0;
  int     worst_sender = -1;
  longint bound [C];
  longint class_wait [C];     // grants of the block since the class's last grant
  longint class_bound;
  longint worst_class_wait = 0;
  int     worst_class = -1;
  int     pulses = 0;
  longint pulse_after = 0;

  always #5 clk = ~clk;

  // Inputs change at the falling edge, because the clock gates in the design
  // make inputs that change at the rising edge race with the registers.

  int cap_valid, cap_sender, cap_class;
  logic [NUM_BANKS-1:0] cap_taken;

  always @(posedge clk) begin
    cap_valid = |cmd_valid;
    cap_sender = cmd_sender;
    cap_class = cmd_class;
    cap_taken = upd_valid & upd_ready;
  end

  // A full pulse marks the reserved bank full for one cycle at a read of the
  // reserved row that has another candidate, the case of review X2.
  always @(negedge clk) begin
    #1;
    if (pulses > 0 && cycle >= pulse_after && init_done && enable && dut.g1_valid && dut.reserve_here && !dut.reserve_once
        && |(dut.eligible & ~(64'd1 << dut.reserve_column))) begin
      bank_full[dut.reserve_column % 8] = 1'b1;
      pulses--;
    end
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    // grant results, registered from the third pipeline stage
    res_valid <= 0;
    res_made <= 0;
    res_eligible <= 0;
    if (pipe_valid[2]) begin
      automatic int s = pipe_sender[2];
      automatic int b = s % 8;
      res_valid[b] <= 1;
      res_sender[b*SENDER_W +: SENDER_W] <= SENDER_W'(s);
      res_class[b*CLASS_W +: CLASS_W] <= CLASS_W'(pipe_class[2]);
      if (outstanding[s] > 0) begin
        outstanding[s] = outstanding[s] - 1;
        res_made[b] <= 1;
        grants[s]++;
        class_grants[pipe_class[2]]++;
        for (int c = 0; c < C; c++) class_wait[c]++;
        class_wait[pipe_class[2]] = 0;
        last_grant_cycle = cycle;
        last_ref[s] = class_grants[pipe_class[2]];
        last_cycle[s] = cycle;
      end
      res_eligible[b] <= (outstanding[s] > 0);
    end
    pipe_valid[2] = pipe_valid[1];
    pipe_sender[2] = pipe_sender[1];
    pipe_class[2] = pipe_class[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_sender[1] = pipe_sender[0];
    pipe_class[1] = pipe_class[0];
    pipe_valid[0] = cap_valid;
    pipe_sender[0] = cap_sender;
    pipe_class[0] = cap_class;
    if (trace && init_done && (cycle >= trace))
      $display("%0d g1 v%0d row %0d c%0d chosen %0d col %0d | res v%0d row %0d col %0d once %0d | claim v%0d row %0d col %0d | drop %0d/%0d | gp %0d %0d %0d | rp %0d held %0d",
        cycle, dut.g1_valid, dut.g1_row, dut.g1_class, dut.chosen, dut.chosen_column, dut.reserve_valid, dut.reserve_row, dut.reserve_column, dut.reserve_once,
        dut.claim_valid, dut.claim_row, dut.claim_column, dut.reserve_drop, dut.bank_dropped, dut.group_pointer[0], dut.group_pointer[1], dut.group_pointer[2],
        dut.row_pointer[dut.g1_row], dut.pointer_held[dut.g1_row]);

    // request-path updates
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (cap_taken[b])
        void'(upd_q[b].pop_front());
    end
    // one request message per cycle
    if (req_q.size() > 0 && init_done && !rst) begin
      automatic int s = req_q.pop_front();
      if (outstanding[s] == 0)
        last_ref[s] = class_grants[sender_class[s]];
      if (outstanding[s] == 0)
        last_cycle[s] = cycle;
      outstanding[s] += req_amount[s];
      upd_q[s % 8].push_back(s);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      upd_valid[b] <= (upd_q[b].size() > 0);
      if (upd_q[b].size() > 0)
        upd_sender[b*SENDER_W +: SENDER_W] <= SENDER_W'(upd_q[b][0]);
      upd_set[b] <= 1;
      bank_full[b] <= (full_pct > 0) && ($urandom_range(99) < full_pct);
    end
    for (int c = 0; c < C; c++)
      class_ready[c] <= (ready_pct >= 100) || ($urandom_range(99) < ready_pct);

    // starvation checks
    if (init_done && enable) begin
      for (int s = 0; s < 4096; s++) begin
        if (outstanding[s] > 0) begin
          automatic longint gap = class_grants[sender_class[s]] - last_ref[s];
          if (gap > worst_gap) begin
            worst_gap = gap;
            worst_sender = s;
          end
          if (gap > bound[sender_class[s]] && !fail) begin
            $display("FAIL cycle %0d: sender %0d class %0d not granted over %0d class grants (bound %0d)", cycle, s, sender_class[s], gap, bound[sender_class[s]]);
            fail = 1;
          end
        end
      end
      for (int c = 0; c < C; c++) begin
        automatic bit waiting = 0;
        foreach (class_senders[c][i]) if (outstanding[class_senders[c][i]] > 0) waiting = 1;
        if (!waiting) class_wait[c] = 0;
        if (class_wait[c] > worst_class_wait) begin
          worst_class_wait = class_wait[c];
          worst_class = c;
        end
        if (class_wait[c] > class_bound && !fail) begin
          $display("FAIL cycle %0d: class %0d not granted over %0d grants of the block (bound %0d)", cycle, c, class_wait[c], class_bound);
          fail = 1;
        end
      end
      if (cycle - last_grant_cycle > 3000 && !fail) begin
        automatic int waiting = 0;
        for (int s = 0; s < 4096; s++) if (outstanding[s] > 0) waiting++;
        if (waiting > 0) begin
          $display("FAIL cycle %0d: no grant for 3000 cycles with %0d senders waiting", cycle, waiting);
          fail = 1;
        end
      end
    end
  end

  initial begin
    int seed;
    int rows[$];
    int banks[$];
    int senders[$];
    int row_count, bank_count, classes, mode, trickle, short_requests;
    longint run_cycles;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    for (int s = 0; s < 4096; s++) begin
      outstanding[s] = 0;
      grants[s] = 0;
      last_ref[s] = 0;
      sender_class[s] = 0;
    end
    for (int g = 0; g < 64; g++) group_class[g] = 0;
    for (int k = 0; k < 4; k++) pipe_valid[k] = 0;
    for (int c = 0; c < C; c++) begin
      class_grants[c] = 0;
      class_members[c] = 0;
    end

    mode = 0;
    void'($value$plusargs("mode=%d", mode));
    if (mode == 0) mode = $urandom_range(3, 1);
    classes = $urandom_range(3, 1);
    trickle = $urandom_range(1);
    short_requests = $urandom_range(1);
    full_pct = ($urandom_range(3) == 0) ? $urandom_range(20, 1) : 0;
    void'($value$plusargs("classes=%d", classes));
    void'($value$plusargs("trickle=%d", trickle));
    void'($value$plusargs("short_requests=%d", short_requests));
    void'($value$plusargs("full=%d", full_pct));
    ready_pct = ($urandom_range(3) == 0) ? $urandom_range(99, 30) : 100;
    void'($value$plusargs("ready=%d", ready_pct));
    for (int c = 0; c < C; c++) weights[c] = ($urandom_range(2) == 0) ? 8'($urandom_range(5, 2)) : 8'd1;
    if ($test$plusargs("unit")) for (int c = 0; c < C; c++) weights[c] = 8'd1;
    if ($test$plusargs("heavy")) for (int c = 0; c < C; c++) weights[c] = ($urandom_range(1) == 0) ? 8'($urandom_range(255, 100)) : 8'd1;

    if (mode == 1) begin
      // sparse rows over few banks
      row_count = $urandom_range(8, 2);
      bank_count = $urandom_range(3, 1);
      while (rows.size() < row_count) begin
        automatic int r = $urandom_range(63);
        if (!(r inside {rows})) rows.push_back(r);
      end
      while (banks.size() < bank_count) begin
        automatic int b = $urandom_range(7);
        if (!(b inside {banks})) banks.push_back(b);
      end
      foreach (rows[i]) begin
        automatic int columns = $urandom_range(5, 1);
        automatic int placed = 0;
        group_class[rows[i]] = $urandom_range(classes - 1);
        while (placed < columns) begin
          automatic int s = 64 * rows[i] + banks[$urandom_range(bank_count - 1)] + 8 * $urandom_range(7);
          if (!(s inside {senders})) begin
            senders.push_back(s);
            placed++;
          end
        end
      end
    end else if (mode == 2) begin
      // rows with every column of adjacent banks
      automatic int first = $urandom_range(7);
      row_count = $urandom_range(8, 2);
      bank_count = $urandom_range(5, 2);
      while (rows.size() < row_count) begin
        automatic int r = $urandom_range(63);
        if (!(r inside {rows})) rows.push_back(r);
      end
      rows.sort();
      foreach (rows[i]) begin
        group_class[rows[i]] = $urandom_range(classes - 1);
        for (int c = 0; c < 64; c++)
          if (((c % 8) - first + 8) % 8 < bank_count)
            senders.push_back(64 * rows[i] + c);
      end
    end else if (mode == 4) begin
      // four banks of eight rows at two credits
      automatic int full_rows[8] = '{13, 27, 30, 31, 54, 56, 57, 58};
      classes = 1; trickle = 1; short_requests = 1; full_pct = 0; ready_pct = 100;
      foreach (full_rows[i]) begin
        rows.push_back(full_rows[i]);
        group_class[full_rows[i]] = 0;
        for (int c = 0; c < 64; c++)
          if ((c % 8) inside {2, 3, 4, 5})
            senders.push_back(64 * full_rows[i] + c);
      end
    end else if (mode == 5) begin
      // review case V5: a class-1 row whose reads other rows' reservations empty
      classes = 2; trickle = 0; short_requests = 0; full_pct = 0; ready_pct = 100;
      for (int c = 0; c < C; c++) weights[c] = 8'd1;
      rows = '{30, 4, 16};
      group_class[4] = 1;
      group_class[16] = 1;
      senders = '{1931, 1933, 1949, 1965, 259, 275, 1077};
    end else if (mode == 6) begin
      // a full class-0 row at weight 255 and four bank-0 senders of two weight-1 classes
      classes = 3; trickle = 0; short_requests = 0; full_pct = 0; ready_pct = 100;
      weights[0] = 8'd255; weights[1] = 8'd1; weights[2] = 8'd1; weights[3] = 8'd1;
      rows = '{0, 1, 2, 3, 4};
      group_class[1] = 1; group_class[2] = 1; group_class[3] = 2; group_class[4] = 2;
      for (int c = 0; c < 64; c++) senders.push_back(c);
      senders.push_back(64); senders.push_back(128); senders.push_back(192); senders.push_back(256);
    end else if (mode == 7) begin
      // every sender, group g in class g mod 4, weights 255, 1, 1, 1
      classes = 4; trickle = 0; short_requests = 0; full_pct = 0; ready_pct = 100;
      weights[0] = 8'd255; weights[1] = 8'd1; weights[2] = 8'd1; weights[3] = 8'd1;
      for (int g = 0; g < 64; g++) begin
        rows.push_back(g);
        group_class[g] = g % 4;
      end
      for (int s = 0; s < 4096; s++) senders.push_back(s);
    end else if (mode == 8) begin
      // shape file, lines "w CLASS WEIGHT" and "r ROW CLASS COLUMN ... -1"
      automatic string path;
      automatic string kind;
      automatic int fd, code, first, second, column;
      trickle = 0; short_requests = 0; ready_pct = 100; classes = 1;
      for (int c = 0; c < C; c++) weights[c] = 8'd1;
      void'($value$plusargs("shape=%s", path));
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "no shape file %s", path);
      while ($fscanf(fd, "%s", kind) == 1) begin
        if (kind == "w") begin
          code = $fscanf(fd, "%d %d", first, second);
          weights[first] = 8'(second);
        end else if (kind == "r") begin
          code = $fscanf(fd, "%d %d", first, second);
          rows.push_back(first);
          group_class[first] = second;
          if (second + 1 > classes) classes = second + 1;
          forever begin
            code = $fscanf(fd, "%d", column);
            if (column < 0) break;
            senders.push_back(64 * first + column);
          end
        end
      end
      $fclose(fd);
      full_pct = 0;
      void'($value$plusargs("full=%d", full_pct));
    end else begin
      // a few rows of random density
      row_count = $urandom_range(6, 2);
      while (rows.size() < row_count) begin
        automatic int r = $urandom_range(63);
        if (!(r inside {rows})) rows.push_back(r);
      end
      foreach (rows[i]) begin
        automatic int density = $urandom_range(100, 3);
        group_class[rows[i]] = $urandom_range(classes - 1);
        for (int c = 0; c < 64; c++)
          if ($urandom_range(99) < density)
            senders.push_back(64 * rows[i] + c);
      end
    end
    if (senders.size() == 0) senders.push_back(0);
    senders.sort();

    foreach (senders[i]) begin
      automatic int s = senders[i];
      sender_class[s] = group_class[s / 64];
      class_members[sender_class[s]]++;
      req_amount[s] = (mode == 4) ? 2 : short_requests ? $urandom_range(4, 1) : 1000000;
    end
    for (int c = 0; c < C; c++)
      bound[c] = 8 * class_members[c] + 1024;
    class_bound = 1024;
    for (int c = 0; c < classes; c++)
      class_bound += (weights[c] == 0) ? 1 : weights[c];
    foreach (senders[i]) class_senders[sender_class[senders[i]]].push_back(senders[i]);
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("pulse_after=%d", pulse_after));
    $display("seed %0d mode %0d classes %0d trickle %0d short_requests %0d full %0d ready %0d weights %0d %0d %0d senders %0d", seed, mode, classes, trickle, short_requests, full_pct, ready_pct, weights[0], weights[1], weights[2], senders.size());
    foreach (rows[i]) begin
      automatic string line = $sformatf("  row %0d class %0d:", rows[i], group_class[rows[i]]);
      foreach (senders[k]) if (senders[k] / 64 == rows[i]) line = {line, $sformatf(" %0d", senders[k] % 64)};
      $display("%s", line);
    end

    repeat (3) @(negedge clk);
    rst <= 0;
    while (!init_done) @(negedge clk);
    @(negedge clk);
    foreach (rows[i]) begin
      if (group_class[rows[i]] != 0) begin
        class_map_we <= 1;
        class_map_group <= 6'(rows[i]);
        class_map_class <= CLASS_W'(group_class[rows[i]]);
        @(negedge clk);
      end
    end
    class_map_we <= 0;
    if (trickle) enable <= 1;
    foreach (senders[i]) req_q.push_back(senders[i]);
    while (req_q.size() > 0) @(negedge clk);
    repeat (20) @(negedge clk);
    enable <= 1;
    last_grant_cycle = cycle;
    run_cycles = short_requests ? 30000 : 60000;
    void'($value$plusargs("cycles=%d", run_cycles));
    for (longint k = 0; k < run_cycles && !fail; k++) begin
      @(negedge clk);
      if (short_requests) begin
        automatic int waiting = 0;
        foreach (senders[i]) if (outstanding[senders[i]] > 0) waiting++;
        if (waiting == 0) break;
      end
    end
    if (short_requests && !fail) begin
      foreach (senders[i]) if (outstanding[senders[i]] > 0 && !fail) begin
        $display("FAIL: sender %0d keeps %0d outstanding", senders[i], outstanding[senders[i]]);
        fail = 1;
      end
    end
    $display("%s seed %0d cycles %0d worst gap %0d class grants (sender %0d) worst class wait %0d grants (class %0d) grants c0 %0d c1 %0d c2 %0d c3 %0d",
      fail ? "FAILED" : "PASSED", seed, cycle, worst_gap, worst_sender, worst_class_wait, worst_class, class_grants[0], class_grants[1], class_grants[2], class_grants[3]);
    $finish;
  end
endmodule
