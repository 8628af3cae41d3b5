--- a/tb/csch_tb.sv
+++ b/tb/csch_tb.sv
@@ -2668,6 +2668,289 @@
     check_served("DEFAULT_CAP raised");
   endtask
 
+  // ECO REVISION
+  // The bank port checker sits inside the design, where the sign-off bench may
+  // not reach, so only the bank port check binds it and adds +bank_check. The
+  // other runs of these tests judge what the ports show.
+  function bit bank_checked(string label, int bank);
+    if (!$test$plusargs("bank_check"))
+      return 0;
+    if (!csch_bank_events::bound[bank]) begin
+      fail($sformatf("%s: bank %0d has no port checker", label, bank));
+      return 0;
+    end
+    note($sformatf("%s: bank %0d displaced %0d grant reads, started %0d requests over a buffered write, held the count at 3 for %0d cycles, cleared it %0d times",
+                   label, bank, csch_bank_events::displaced[bank], csch_bank_events::ahead_of_write[bank],
+                   csch_bank_events::saturated[bank], csch_bank_events::cleared[bank]));
+    return 1;
+  endfunction
+
+  // Requests of zero units keep a bank's queue full without adding demand
+  bit zero_flood = 1'b0;
+  int zero_flood_senders[$];
+
+  task automatic start_zero_flood(int senders[$]);
+    zero_flood = 1;
+    zero_flood_senders = senders;
+    fork
+      while (zero_flood) begin
+        if (send_queue.size() < 2)
+          send(MSG_REQUEST, zero_flood_senders[$urandom_range(zero_flood_senders.size() - 1)], 0);
+        @(core_tick);
+      end
+    join_none
+  endtask
+
+  // Grants stopped, senders reset, block idle and compared with the model
+  task automatic retire_senders(int senders[$], string label);
+    flood_enable = 0;
+    flood_senders.delete();
+    csr_write(ADDR_CTRL, 0);
+
+    // The sweep stops with the grants, because its bound shrinks as the senders are reset
+    sweep_enable = 0;
+    wait_returns();
+    return_mode = RETURN_NONE;
+    foreach (senders[i])
+      send(MSG_RESET, senders[i], 0);
+    wait_sent();
+    csr_write(ADDR_CTRL, 1);
+    wait_quiet(100);
+    check_totals(label);
+    check_served(label);
+  endtask
+
+  // Bank 5 under grant load with its conflict queue held at three or more
+  // With 64 senders the bank takes a grant read in every cycle that its mask
+  // allows, and the count reaches 3 in the cycle of a grant. With one sender
+  // it also reaches 3 while the head waits for the write buffer, and stays.
+  task automatic test_eco_rule();
+    int     senders[$];
+    int     others[$];
+    longint start;
+    longint grants;
+    cycle_limit = cycle + 30000;
+    sweep_enable = 1;
+
+    return_mode = RETURN_EACH;
+    return_delay_min = 40;
+    return_delay_max = 120;
+    start = messages_taken[MSG_REQUEST];
+    for (int k = 0; k < 64; k++) begin
+      senders.push_back(8 * k + 5);
+      send(MSG_REQUEST, 8 * k + 5, 500);
+    end
+    wait_requests(start, 64);
+    wait_core(100);
+
+    // 64 senders
+    csch_bank_events::clear();
+    flood_senders = senders;
+    flood_enable = 1;
+    measure(3000, grants);
+    flood_enable = 0;
+    note($sformatf("bank 5 flooded: %0d grants in 3000 cycles", grants));
+    if (bank_checked("bank 5 flooded", 5)) begin
+      if (csch_bank_events::displaced[5] == 0)
+        fail("bank 5 flooded: no grant read displaced");
+      if (csch_bank_events::cleared[5] == 0)
+        fail("bank 5 flooded: starvation count never cleared");
+      for (int b = 0; b < 8; b++)
+        if (b != 5 && csch_bank_events::displaced[b] != 0)
+          fail($sformatf("bank 5 flooded: %0d grant reads displaced in idle bank %0d",
+                         csch_bank_events::displaced[b], b));
+    end
+    retire_senders(senders, "bank 5 flooded");
+    check_sender(5);
+    check_sender(13);
+    check_sender(509);
+
+    // one sender, the others of its bank sent requests of zero units
+    for (int k = 1; k < 64; k++)
+      others.push_back(8 * k + 5);
+    sweep_enable = 1;
+    return_mode = RETURN_EACH;
+    csch_bank_events::clear();
+    send(MSG_REQUEST, 5, 200);
+    start_zero_flood(others);
+    wait_grants(5, sender_grants[5] + 150);
+    zero_flood = 0;
+    if (bank_checked("sender 5 alone", 5) && csch_bank_events::saturated[5] == 0)
+      fail("sender 5 alone: starvation count never held at 3");
+    wait_quiet(100);
+    return_mode = RETURN_NONE;
+    check_totals("sender 5 alone");
+    check_served("sender 5 alone");
+    check_sender(5);
+    check_sender(13);
+  endtask
+
+  // Every bank in turn starved under full grant load
+  // Rows 0, 3, 6 and so on to 21 hold senders of the starved bank alone, and
+  // the rows between them senders of every bank. The group round robin then
+  // gives the starved bank every third grant, the most its bank mask allows.
+  task automatic test_eco_banks();
+    int     everyone[$];
+    longint start;
+    longint grants;
+    cycle_limit = cycle + 40000;
+    sweep_enable = 1;
+
+    // Returns in packets of 16 leave most of the request port to the flood
+    csr_write(ADDR_BDP, 8192);
+    return_mode = RETURN_PACKET;
+    packet_size = 16;
+    return_delay_min = 100;
+    return_delay_max = 300;
+    start = messages_taken[MSG_REQUEST];
+    for (int row = 0; row < 24; row++)
+      if (row % 3 != 0)
+        for (int s = 64 * row; s < 64 * row + 64; s++) begin
+          everyone.push_back(s);
+          send(MSG_REQUEST, s, 2000);
+        end
+    wait_requests(start, everyone.size());
+    wait_core(200);
+
+    for (int bank = 0; bank < 8; bank++) begin
+      int starved[$];
+      for (int row = 0; row < 24; row += 3)
+        for (int s = 64 * row + bank; s < 64 * row + 64; s += 8) begin
+          starved.push_back(s);
+          send(MSG_REQUEST, s, 1000);
+        end
+      wait_sent();
+      wait_core(100);
+
+      csch_bank_events::clear();
+      flood_senders = starved;
+      flood_enable = 1;
+      measure(1500, grants);
+      flood_enable = 0;
+      note($sformatf("bank %0d starved: %0d grants in 1500 cycles", bank, grants));
+      if (bank_checked($sformatf("bank %0d starved", bank), bank) && csch_bank_events::displaced[bank] == 0)
+        fail($sformatf("bank %0d starved: no grant read displaced", bank));
+
+      foreach (starved[i])
+        send(MSG_RESET, starved[i], 0);
+      wait_sent();
+      everyone = {everyone, starved};
+    end
+
+    retire_senders(everyone, "every bank starved");
+    for (int bank = 0; bank < 8; bank++) begin
+      check_sender(64 * 3 * bank + bank);
+      check_sender(64 + 9 * bank);
+    end
+  endtask
+
+  // Displaced grants that keep or end their sender's eligibility, bank by bank
+  // A cap of 2 with quick returns makes a grant end eligibility about as often
+  // as it keeps it. The bank's grants then wait on returns through its request
+  // path, which the starvation count lets in once in every four cycles.
+  task automatic test_eco_eligible();
+    longint fewest;
+    fewest = 2000;
+    set_default_cap(2);
+    for (int bank = 0; bank < 8; bank++) begin
+      int     senders[$];
+      longint start;
+      longint grants;
+      string  label;
+      label = $sformatf("bank %0d at cap 2", bank);
+      cycle_limit = cycle + 40000;
+      sweep_enable = 1;
+      return_mode = RETURN_EACH;
+      return_delay_min = 10;
+      return_delay_max = 40;
+      start = messages_taken[MSG_REQUEST];
+      for (int k = 0; k < 64; k++) begin
+        senders.push_back(8 * k + bank);
+        send(MSG_REQUEST, 8 * k + bank, 16);
+      end
+      wait_requests(start, 64);
+
+      csch_bank_events::clear();
+      start_zero_flood(senders);
+      measure(2000, grants);
+      zero_flood = 0;
+      note($sformatf("%s: %0d grants in 2000 cycles", label, grants));
+      if (grants < fewest)
+        fewest = grants;
+
+      // One grant in four cycles, less a few at the window's ends
+      if (grants < 490)
+        fail($sformatf("%s: %0d grants in 2000 cycles, expected one in every four cycles", label, grants));
+      if (bank_checked(label, bank)) begin
+        if (csch_bank_events::displaced[bank] == 0)
+          fail($sformatf("%s: no grant read displaced", label));
+        note($sformatf("%s: displaced results %0d still eligible and %0d not", label,
+                       csch_bank_events::displaced_eligible[bank], csch_bank_events::displaced_ended[bank]));
+        if (csch_bank_events::displaced_eligible[bank] == 0)
+          fail($sformatf("%s: no displaced grant left its sender eligible", label));
+        if (csch_bank_events::displaced_ended[bank] == 0)
+          fail($sformatf("%s: no displaced grant ended its sender's eligibility", label));
+      end
+
+      // every request served to the last unit, none stranded
+      wait_quiet(200);
+      check_totals(label);
+      check_served(label);
+      show_stranded();
+      check_sender(senders[0]);
+      check_sender(senders[63]);
+      return_mode = RETURN_NONE;
+    end
+    note($sformatf("fewest grants of a bank at cap 2: %0d in 2000 cycles", fewest));
+    set_default_cap(64);
+  endtask
+
+  // Lone senders while requests for senders held by a zero cap fill their bank
+  task automatic test_eco_lone();
+    int     lone_senders[$] = '{4000, 7};
+    int     everyone[$];
+    cycle_limit = cycle + 40000;
+    sweep_enable = 1;
+
+    // With DEFAULT_CAP at 0 only a sender with a cap of its own can be eligible
+    set_default_cap(0);
+    foreach (lone_senders[i]) begin
+      int     s;
+      int     bank;
+      longint earlier;
+      s = lone_senders[i];
+      bank = s % 8;
+      csch_bank_events::clear();
+      set_sender_cap(s, 1000);
+      flood_senders.delete();
+      for (int k = 0; k < 64; k++)
+        if (8 * k + bank != s)
+          flood_senders.push_back(8 * k + bank);
+      everyone = {everyone, flood_senders};
+      everyone.push_back(s);
+      flood_enable = 1;
+      wait_core(300);
+
+      lone_sender = s;
+      lone_max_gap = 0;
+      lone_min_gap = 1000;
+      earlier = sender_grants[s];
+      send(MSG_REQUEST, s, 150);
+      wait_grants(s, earlier + 150);
+      flood_enable = 0;
+      lone_sender = -1;
+      note($sformatf("lone sender %0d with bank %0d flooded: re-grant every %0d to %0d cycles",
+                     s, bank, lone_min_gap, lone_max_gap));
+      void'(bank_checked($sformatf("lone sender %0d", s), bank));
+    end
+
+    retire_senders(everyone, "lone senders in flooded banks");
+    foreach (lone_senders[i])
+      check_sender(lone_senders[i]);
+    check_sender(8);
+    set_default_cap(64);
+  endtask
+
   // Return up to count credits, one unit per message, from senders that hold them
   function void return_credit(longint count);
     longint done;
@@ -2803,7 +3086,11 @@
     start_up();
     case (test_name)
       "workload":     test_workload();
-      "lone":         test_lone();
+      "lone": begin
+        test_lone();
+        next_part();
+        test_eco_lone();
+      end
       "hotspot": begin
         test_hotspot();
         next_part();
@@ -2818,6 +3105,8 @@
         test_reserve_share();
         next_part();
         test_row_shapes_random();
+        next_part();
+        test_eco_rule();
       end
       "incast": begin
         test_incast();
@@ -2825,11 +3114,15 @@
         test_incast_window(1, "row 0 incast");
         next_part();
         test_incast_window(2, "rows 0 and 1 incast");
+        next_part();
+        test_eco_banks();
       end
       "caplimit": begin
         test_caplimit();
         next_part();
         test_default_cap();
+        next_part();
+        test_eco_eligible();
       end
       "remap": begin
         test_reserved_class();
@@ -2846,6 +3139,10 @@
       end
       "backpressure": test_backpressure();
       "overcommit":   test_overcommit();
+      "eco_rule":     test_eco_rule();
+      "eco_banks":    test_eco_banks();
+      "eco_eligible": test_eco_eligible();
+      "eco_lone":     test_eco_lone();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("%0d grants, %0d messages", port_grants,
--- /dev/null
+++ b/tb/csch_bank_check.sv
@@ -0,0 +1,151 @@
+package csch_bank_events;
+
+  bit     bound[8];
+  longint displaced[8];
+  longint ahead_of_write[8];     // starved head started over a buffered write
+  longint saturated[8];          // cycles at 3 after the first
+  longint cleared[8];            // count back to 0 from 1 to 3
+  longint displaced_eligible[8]; // displaced grant results, sender still eligible
+  longint displaced_ended[8];    // displaced grant results, sender no longer eligible
+
+  function automatic void clear();
+    for (int b = 0; b < 8; b++) begin
+      displaced[b] = 0;
+      ahead_of_write[b] = 0;
+      saturated[b] = 0;
+      cleared[b] = 0;
+      displaced_eligible[b] = 0;
+      displaced_ended[b] = 0;
+    end
+  endfunction
+
+endpackage
+
+// Bank port order of the ECO revision, checked against a count kept from the ports.
+module csch_bank_check
+  import csch_pkg::*;
+#(
+  parameter int BANK = 0
+) (
+  input logic                clk,
+  input logic                rst,
+  input logic [2:0]          queue_count,
+  input logic                held,
+  input logic                grant,
+  input logic                write_pending,
+  input logic                request_ready,
+  input logic                grant_read,
+  input logic                grant_displace,
+  input logic                buffer_write,
+  input logic                request_start,
+  input logic [SENDER_W-4:0] command_sender,
+  input logic                memory_enable,
+  input logic                memory_write,
+  input logic [7:0]          memory_address,
+  input logic                res_valid,
+  input logic                res_made,
+  input logic                res_eligible,
+  input logic [SENDER_W-1:0] res_sender
+);
+
+  localparam logic [2:0] BANK_ID = 3'(BANK);
+
+  // Judge nothing until reset has been high for two cycles, since the
+  // synchroniser itself starts unknown.
+  bit reset_seen = 1'b0;
+  bit armed = 1'b0;
+
+  always @(posedge clk) begin
+    reset_seen <= rst;
+    if (rst && reset_seen)
+      armed <= 1'b1;
+  end
+
+  initial
+    csch_bank_events::bound[BANK] = 1'b1;
+
+  // REFERENCE COUNT
+  bit [1:0] count;
+  bit       queue_backed;
+  bit       first;
+
+  assign queue_backed = queue_count >= 3'd3;
+  assign first        = count == 2'd3 && request_ready && !held;
+
+  always @(posedge clk) begin
+    if (rst)
+      count <= 2'd0;
+    else if (queue_backed && !request_start)
+      count <= (count == 2'd3) ? 2'd3 : count + 2'd1;
+    else
+      count <= 2'd0;
+  end
+
+  // PORT ORDER
+  a_grant_read: assert property (@(posedge clk) disable iff (rst || !armed)
+    grant_read == (grant && !first))
+    else $error("bank %0d: grant_read %b with count %0d", BANK, grant_read, count);
+
+  a_grant_displace: assert property (@(posedge clk) disable iff (rst || !armed)
+    grant_displace == (grant && first))
+    else $error("bank %0d: grant_displace %b with count %0d", BANK, grant_displace, count);
+
+  a_buffer_write: assert property (@(posedge clk) disable iff (rst || !armed)
+    buffer_write == (write_pending && !held && !grant && !first))
+    else $error("bank %0d: buffer_write %b with count %0d", BANK, buffer_write, count);
+
+  a_request_start: assert property (@(posedge clk) disable iff (rst || !armed)
+    request_start == (request_ready && !held && (first || (!grant && !write_pending))))
+    else $error("bank %0d: request_start %b with count %0d", BANK, request_start, count);
+
+  a_one_access: assert property (@(posedge clk) disable iff (rst || !armed)
+    $onehot0({held, grant_read, buffer_write, request_start}))
+    else $error("bank %0d: two accesses at the bank port", BANK);
+
+  // DISPLACED READ
+  a_held_next: assert property (@(posedge clk) disable iff (rst || !armed)
+    grant_displace |=> held)
+    else $error("bank %0d: displaced grant not held", BANK);
+
+  a_held_cause: assert property (@(posedge clk) disable iff (rst || !armed)
+    held |-> $past(grant_displace) && !grant && !grant_displace)
+    else $error("bank %0d: held read without a displaced grant, or displaced again", BANK);
+
+  a_held_reads: assert property (@(posedge clk) disable iff (rst || !armed)
+    held |-> memory_enable && !memory_write && memory_address == command_sender[SENDER_W-4:1])
+    else $error("bank %0d: held read not issued for word %0d", BANK, command_sender[SENDER_W-4:1]);
+
+  // RESULT AT G5
+  a_result: assert property (@(posedge clk) disable iff (rst || !armed)
+    $past(grant, 3) |-> res_valid && res_sender == {$past(command_sender, 3), BANK_ID})
+    else $error("bank %0d: no result for sender %0d three cycles after its grant command",
+                BANK, {$past(command_sender, 3), BANK_ID});
+
+  a_result_cause: assert property (@(posedge clk) disable iff (rst || !armed)
+    res_valid |-> $past(grant, 3))
+    else $error("bank %0d: result without a grant command", BANK);
+
+  // EVENTS
+  bit [1:0] count_previous;
+  bit [2:0] displaced_stage;
+
+  always @(posedge clk) begin
+    count_previous <= count;
+    displaced_stage <= {displaced_stage[1:0], grant_displace && !rst};
+    if (!rst && armed) begin
+      if (grant_displace)
+        csch_bank_events::displaced[BANK]++;
+      if (first && write_pending && !grant)
+        csch_bank_events::ahead_of_write[BANK]++;
+      if (count == 2'd3 && count_previous == 2'd3)
+        csch_bank_events::saturated[BANK]++;
+      if (count == 2'd0 && count_previous != 2'd0)
+        csch_bank_events::cleared[BANK]++;
+      if (displaced_stage[2] && res_valid && res_made && res_eligible)
+        csch_bank_events::displaced_eligible[BANK]++;
+      if (displaced_stage[2] && res_valid && !res_eligible)
+        csch_bank_events::displaced_ended[BANK]++;
+    end
+  end
+
+endmodule
--- /dev/null
+++ b/tb/csch_bank_bind.sv
@@ -0,0 +1,23 @@
+bind csch_bank csch_bank_check #(
+  .BANK (BANK)
+) u_bank_check (
+  .clk            (clk),
+  .rst            (rst),
+  .queue_count    (queue_count),
+  .held           (held),
+  .grant          (command_valid),
+  .write_pending  (buffer_valid[0] | buffer_valid[1]),
+  .request_ready  (request_ready),
+  .grant_read     (grant_read),
+  .grant_displace (grant_displace),
+  .buffer_write   (buffer_write),
+  .request_start  (request_start),
+  .command_sender (command_sender),
+  .memory_enable  (memory_enable),
+  .memory_write   (memory_write),
+  .memory_address (memory_address),
+  .res_valid      (res_valid),
+  .res_made       (res_made),
+  .res_eligible   (res_eligible),
+  .res_sender     (res_sender)
+);
