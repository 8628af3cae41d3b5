// Two-level eligibility scheduler with the sender bitmap.
module csch_sched
  import csch_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  output logic                           init_done,
  input  logic                           enable,

  // CONFIGURATION
  input  logic [NUM_CLASSES*8-1:0]       class_weight,
  input  logic                           class_map_we,
  input  logic [5:0]                     class_map_group,
  input  logic [CLASS_W-1:0]             class_map_class,

  // PICK CONDITIONS
  input  logic [NUM_CLASSES-1:0]         class_ready,
  input  logic                           port_ready,
  input  logic                           room_ready,
  input  logic                           oc_ready,

  // PICK EVENTS
  output logic                           pick_valid,
  output logic [CLASS_W-1:0]             pick_class,
  output logic                           drop_valid,
  output logic [CLASS_W-1:0]             drop_class,

  // GRANT COMMANDS
  output logic [NUM_BANKS-1:0]           cmd_valid,
  output logic [SENDER_W-1:0]            cmd_sender,
  output logic [CLASS_W-1:0]             cmd_class,
  input  logic [NUM_BANKS-1:0]           bank_full,

  // GRANT RESULTS
  input  logic [NUM_BANKS-1:0]           res_valid,
  input  logic [NUM_BANKS-1:0]           res_made,
  input  logic [NUM_BANKS-1:0]           res_eligible,
  input  logic [NUM_BANKS*SENDER_W-1:0]  res_sender,
  input  logic [NUM_BANKS*CLASS_W-1:0]   res_class,
  input  logic [NUM_BANKS*PAYLOAD_W-1:0] res_payload,
  output logic                           done_valid,
  output logic                           done_made,
  output logic [CLASS_W-1:0]             done_class,
  output logic [PAYLOAD_W-1:0]           done_payload,

  // REQUEST-PATH BITMAP UPDATES
  input  logic [NUM_BANKS-1:0]           upd_valid,
  input  logic [NUM_BANKS*SENDER_W-1:0]  upd_sender,
  input  logic [NUM_BANKS-1:0]           upd_set,
  output logic [NUM_BANKS-1:0]           upd_ready
);

  localparam int C         = NUM_CLASSES;
  localparam int B         = NUM_BANKS;
  localparam int G         = NUM_GROUPS;
  localparam int INDEX_W   = $clog2(C);
  localparam int DEFICIT_W = 9;   // weight plus the picks still in the pipeline

  // BITMAP INITIALISATION
  logic [5:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 6'd1;
      init_done <= (init_row == 6'd63);
    end
  end

  // GROUP-CLASS TABLE
  // Class numbers of NUM_CLASSES or more are ignored, so every group keeps
  // exactly one class bit.
  logic [C-1:0] group_onehot [G];
  logic         map_accept;
  logic [C-1:0] map_onehot;

  assign map_accept = class_map_we & (class_map_class < CLASS_W'(C));
  assign map_onehot = C'(1) << class_map_class;

  for (genvar g = 0; g < G; g++) begin : g_group_class
    logic load;
    logic group_clock;

    assign load = rst | (map_accept & (class_map_group == 6'(g)));

    csch_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    logic [C-1:0] class_bits;

    always_ff @(posedge group_clock) begin
      if (rst) begin
        class_bits <= C'(1);
      end else begin
        class_bits <= map_onehot;
      end
    end

    assign group_onehot[g] = class_bits;
  end

  // GROUP SUMMARIES
  logic [G-1:0] active;
  logic [G-1:0] summary [C];

  for (genvar c = 0; c < C; c++) begin : g_summary
    for (genvar g = 0; g < G; g++) begin : g_bit
      assign summary[c][g] = active[g] & group_onehot[g][c];
    end
  end

  // G0 GROUP ARBITERS
  logic [5:0]   group_pointer [C];
  logic [5:0]   group_index   [C];
  logic [C-1:0] class_has_group;

  for (genvar c = 0; c < C; c++) begin : g_group_arbiter
    csch_round_robin #(.WIDTH(G)) u_arbiter (
      .request (summary[c]),
      .pointer (group_pointer[c]),
      .found   (class_has_group[c]),
      .index   (group_index[c]),
      .wrapped ()
    );
  end

  // G0 CHARGES RETURNED
  // A drop and a result that was not made can return a unit to one class in
  // the same cycle. Returns count before this cycle's choice. The result is
  // registered here first, to keep the bank wires out of the class choice.
  logic                   drop_valid_q;
  logic                   drop_keep_q;    // the drop keeps its class unit
  logic [CLASS_W-1:0]     drop_class_q;
  logic                   done_eligible;
  logic [SENDER_W-1:0]    done_sender;
  logic [C-1:0]           return_drop;
  logic [C-1:0]           return_done;

  for (genvar c = 0; c < C; c++) begin : g_return
    assign return_drop[c] = drop_valid_q & ~drop_keep_q & (drop_class_q == CLASS_W'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        return_done[c] <= 1'b0;
      end else begin
        return_done[c] <= done_valid & ~done_made & (done_class == CLASS_W'(c));
      end
    end
  end

  // G0 WEIGHTED CLASS CHOICE
  logic [C-1:0]       deficit_positive;
  logic [C-1:0]       class_eligible;
  logic [C-1:0]       class_credited;
  logic [INDEX_W-1:0] class_pointer;
  logic               credited_found;
  logic [INDEX_W-1:0] credited_index;
  logic               ready_found;
  logic [INDEX_W-1:0] ready_index;
  logic [INDEX_W-1:0] served_index;
  logic [C-1:0]       served;
  logic               pick_go;
  logic               reload;
  logic [5:0]         pick_group;

  assign class_eligible = class_has_group & class_ready;
  assign class_credited = class_eligible & (deficit_positive | return_drop | return_done);

  csch_round_robin #(.WIDTH(C)) u_credited_choice (
    .request (class_credited),
    .pointer (class_pointer),
    .found   (credited_found),
    .index   (credited_index),
    .wrapped ()
  );

  csch_round_robin #(.WIDTH(C)) u_reload_choice (
    .request (class_eligible),
    .pointer (class_pointer),
    .found   (ready_found),
    .index   (ready_index),
    .wrapped ()
  );

  assign pick_go      = enable & port_ready & room_ready & oc_ready & ready_found;
  assign reload       = pick_go & ~credited_found;
  assign served_index = credited_found ? credited_index : ready_index;
  assign pick_group   = group_index[served_index];

  for (genvar c = 0; c < C; c++) begin : g_served
    assign served[c] = pick_go & (served_index == INDEX_W'(c));
  end

  assign pick_valid = pick_go;
  assign pick_class = CLASS_W'(served_index);

  // G0 POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      class_pointer <= '0;
    end else if (pick_go) begin
      class_pointer <= (served_index == INDEX_W'(C - 1)) ? '0 : served_index + INDEX_W'(1);
    end
  end

  // A class whose row the busy banks emptied reads that row again at its next
  // pick. Otherwise the pointer moves on with every drop, and with one hot
  // bank the rows that fall on its busy cycles would never be chosen. A row
  // that the reservation of its own class emptied is left behind, so that the
  // class moves on and reaches the reserved row. A row that another class's
  // reservation emptied is read again, because that class serves the
  // reservation on its own, and moving on could pass the row at each of its
  // reads. A row that takes a one-read reservation, or reads it while the bank
  // is still busy, is read again as well, and so is a row whose claim becomes
  // the reservation, so that the bank is closed only briefly. So is the
  // reserved row when its read chose another column while the reserved sender
  // is still eligible (a full bank), or the reservation would stand until its
  // class came round to the row again.
  logic               g1_valid;
  logic [5:0]         g1_row;
  logic [CLASS_W-1:0] g1_class;
  logic               reserve_take;
  logic               bank_dropped;
  logic               held_reserve;
  logic               once_again;
  logic               foreign_drop;
  logic               reserve_credited;
  logic               reserve_passed;
  logic               claim_valid;
  logic               claim_take;
  logic               claim_start;
  logic [5:0]         claim_row;
  logic [5:0]         claim_column;
  logic [CLASS_W-1:0] claim_class;

  for (genvar c = 0; c < C; c++) begin : g_group_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        group_pointer[c] <= '0;
      end else if ((bank_dropped | held_reserve | once_again | foreign_drop | reserve_passed) & (g1_class == CLASS_W'(c))) begin
        group_pointer[c] <= g1_row;
      end else if (claim_start & (claim_class == CLASS_W'(c))) begin
        group_pointer[c] <= claim_row;
      end else if (served[c]) begin
        group_pointer[c] <= group_index[c] + 6'd1;
      end
    end
  end

  // G0 DEFICIT COUNTERS
  // Every candidate value is prepared from registers, so the late class
  // choice only steers a multiplexer.
  logic [DEFICIT_W-1:0] deficit [C];

  for (genvar c = 0; c < C; c++) begin : g_deficit
    logic [7:0]           weight;
    logic [DEFICIT_W-1:0] reload_value;
    logic [DEFICIT_W-1:0] kept_value;
    logic [DEFICIT_W-1:0] kept_less;
    logic [DEFICIT_W-1:0] reload_less;

    assign weight       = class_weight[c*8 +: 8];
    assign reload_value = (weight == 8'd0) ? DEFICIT_W'(1) : DEFICIT_W'(weight);
    assign reload_less  = reload_value - DEFICIT_W'(1);
    assign kept_value   = deficit[c] + DEFICIT_W'(return_drop[c]) + DEFICIT_W'(return_done[c]);
    assign kept_less    = kept_value - DEFICIT_W'(1);

    always_ff @(posedge clk) begin
      if (rst) begin
        deficit[c]          <= '0;
        deficit_positive[c] <= 1'b0;
      end else if (reload & served[c]) begin
        deficit[c]          <= reload_less;
        deficit_positive[c] <= (weight > 8'd1);
      end else if (reload) begin
        deficit[c]          <= reload_value;
        deficit_positive[c] <= 1'b1;
      end else if (served[c]) begin
        deficit[c]          <= kept_less;
        deficit_positive[c] <= (kept_value > DEFICIT_W'(1));
      end else begin
        deficit[c]          <= kept_value;
        deficit_positive[c] <= (kept_value != '0);
      end
    end
  end

  // BITMAP
  logic        write_enable;
  logic [5:0]  write_row;
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic [63:0] bitmap_row;

  csch_regfile_64x64 u_bitmap (
    .clk   (clk),
    .ren   (pick_go),
    .raddr (pick_group),
    .rdata (bitmap_row),
    .wen   (write_enable),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_mask)
  );

  // G0 TO G1
  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
      g1_row   <= '0;
      g1_class <= '0;
    end else begin
      g1_valid <= pick_go;
      g1_row   <= pick_group;
      g1_class <= CLASS_W'(served_index);
    end
  end

  // G1 WRITE BYPASS
  // The macro returns the old row when it is read and written at one edge,
  // so the write of that edge is laid over the row here.
  logic        last_write_valid;
  logic [5:0]  last_write_row;
  logic [63:0] last_write_mask;
  logic [63:0] last_write_data;
  logic        last_write_clock;
  logic        bypass_hit;
  logic [63:0] row_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  csch_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (last_write_clock)
  );

  always_ff @(posedge last_write_clock) begin
    last_write_row  <= write_row;
    last_write_mask <= write_mask;
    last_write_data <= write_data;
  end

  assign bypass_hit = last_write_valid & (last_write_row == g1_row);
  assign row_bits   = (bitmap_row & ~(last_write_mask & {64{bypass_hit}})) | (last_write_data & {64{bypass_hit}});

  // G1 IN-FLIGHT SENDERS
  // Entry 0 is the choice of the previous cycle. A choice stays in flight
  // until its result has come back, four cycles later.
  logic [3:0]      recent_valid;
  logic [3:0][5:0] recent_row;
  logic [3:0][5:0] recent_column;
  logic [63:0]     in_flight;

  always_comb begin
    in_flight = '0;
    for (int k = 0; k < 4; k++) begin
      if (recent_valid[k] && (recent_row[k] == g1_row)) begin
        in_flight[recent_column[k]] = 1'b1;
      end
    end
  end

  // G1 BANK MASK
  // The reserved bank is closed to every choice but the reserved sender.
  logic        reserve_valid;
  logic        reserve_once;
  logic [5:0]  reserve_row;
  logic [5:0]  reserve_column;
  logic        reserve_here;
  logic        reserve_drop;
  logic [B-1:0] bank_picked;
  logic [B-1:0] bank_busy;
  logic [B-1:0] bank_reserved;
  logic [63:0] column_blocked;

  assign reserve_here = reserve_valid & (reserve_row == g1_row);

  for (genvar b = 0; b < B; b++) begin : g_bank_mask
    assign bank_picked[b]   = (recent_valid[0] & (recent_column[0][2:0] == 3'(b))) | (recent_valid[1] & (recent_column[1][2:0] == 3'(b)));
    assign bank_busy[b]     = bank_picked[b] | bank_full[b];
    assign bank_reserved[b] = reserve_valid & (reserve_column[2:0] == 3'(b));
  end

  for (genvar column = 0; column < 64; column++) begin : g_column_mask
    assign column_blocked[column] = bank_busy[column % B] | (bank_reserved[column % B] & ~(reserve_here & (reserve_column == 6'(column))));
  end

  // G1 IN-ROW PICK
  // The reserved sender's row starts its search at that sender.
  logic [5:0]  row_pointer [G];
  logic [5:0]  search_start;
  logic [63:0] eligible;
  logic [63:0] candidates;
  logic [63:0] bank_blocked;
  logic        eligible_found;
  logic        eligible_several;
  logic        chosen_found;
  logic [5:0]  chosen_column;
  logic        chosen_wrapped;
  logic        blocked_found;
  logic [5:0]  blocked_column;
  logic        blocked_wrapped;
  logic        blocked_first;
  logic        chosen;
  logic        row_empty;

  assign search_start = reserve_here ? reserve_column : row_pointer[g1_row];
  assign eligible     = row_bits & ~in_flight;
  assign candidates   = eligible & ~column_blocked;
  assign bank_blocked = eligible & column_blocked;

  csch_round_robin #(.WIDTH(64)) u_row_pick (
    .request (candidates),
    .pointer (search_start),
    .found   (chosen_found),
    .index   (chosen_column),
    .wrapped (chosen_wrapped)
  );

  csch_round_robin #(.WIDTH(64)) u_blocked_pick (
    .request (bank_blocked),
    .pointer (search_start),
    .found   (blocked_found),
    .index   (blocked_column),
    .wrapped (blocked_wrapped)
  );

  csch_priority_encoder #(.WIDTH(64)) u_eligible_count (
    .request (eligible),
    .found   (eligible_found),
    .several (eligible_several),
    .index   ()
  );

  assign chosen    = g1_valid & chosen_found;
  assign row_empty = ~eligible_found | (~eligible_several & chosen_found);

  // G1 COMMAND
  for (genvar b = 0; b < B; b++) begin : g_command
    assign cmd_valid[b] = chosen & (chosen_column[2:0] == 3'(b));
  end

  assign cmd_sender = {g1_row, chosen_column};
  assign cmd_class  = g1_class;

  // G1 STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid_q  <= 1'b0;
      drop_keep_q   <= 1'b0;
      drop_class_q  <= '0;
      recent_valid  <= '0;
      recent_row    <= '0;
      recent_column <= '0;
    end else begin
      drop_valid_q  <= g1_valid & ~chosen_found;
      drop_keep_q   <= reserve_drop & ~(foreign_drop & reserve_credited);
      drop_class_q  <= g1_class;
      recent_valid  <= {recent_valid[2:0], chosen};
      recent_row    <= {recent_row[2:0], g1_row};
      recent_column <= {recent_column[2:0], chosen_column};
    end
  end

  assign drop_valid = drop_valid_q;
  assign drop_class = drop_class_q;

  // ROW POINTER
  // A column passed over only for the bank mask holds the pointer. Moving past
  // it lets two rows that alternate lock onto alternate columns and starve the
  // rest. Another row can also keep the bank busy at every read of this one,
  // so a held column that the mask passes over a second time takes a one-read
  // reservation, and its row is read again at the class's next pick. The read
  // that spends it is the first one of the row after the bank's last pick. If
  // the column is still blocked then (a full write buffer), the pointer moves
  // past it, because holding it longer keeps the row on the columns just after
  // it. A held column that meets another row's reservation leaves a claim,
  // which becomes the next reservation, because a row whose senders are all in
  // that bank would otherwise take it again each time it ends.
  logic [G-1:0] pointer_held;
  logic         pointer_hold;
  logic         held_again;
  logic         held_elsewhere;
  logic         once_spent;
  logic         claim_empty;

  assign blocked_first  = blocked_found & ((blocked_wrapped == chosen_wrapped) ? (blocked_column < chosen_column) : chosen_wrapped);
  assign held_again     = pointer_held[g1_row] & blocked_first & (blocked_column == row_pointer[g1_row]);
  assign held_elsewhere = held_again & reserve_valid & ~reserve_here;
  assign once_spent     = reserve_here & reserve_once & ~bank_picked[reserve_column[2:0]];
  assign once_again     = g1_valid & reserve_here & reserve_once & bank_picked[reserve_column[2:0]];
  assign pointer_hold   = blocked_first & ~(once_spent & (blocked_column == reserve_column));
  assign held_reserve   = chosen & held_again & ~reserve_valid & ~claim_valid;
  assign claim_take     = chosen & held_elsewhere & ~claim_valid;
  assign claim_empty    = g1_valid & (g1_row == claim_row) & row_empty;
  assign claim_start    = ~reserve_valid & claim_valid & ~claim_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_held <= '0;
      for (int g = 0; g < G; g++) begin
        row_pointer[g] <= '0;
      end
    end else if (chosen) begin
      pointer_held[g1_row] <= pointer_hold;
      row_pointer[g1_row]  <= pointer_hold ? blocked_column : chosen_column + 6'd1;
    end
  end

  // G1 BANK RESERVATION
  // A reservation is taken when the bank mask empties the choice, and ends
  // when the reserved sender is chosen, or its row shows it not eligible or
  // becomes inactive, because no pick reads an inactive row. A one-read
  // reservation ends at the read that spends it in any case.
  // A pick that the reserved bank alone empties keeps its class unit, so the
  // class counters still reload while the reservation waits for its row. A
  // pick of another class gives the unit back while the reserved row's class
  // still holds units, because that class reads the row before the next
  // reload. A class whose picks kept meeting the reservation would otherwise
  // go without grants.
  // The reservation is also dropped once the class of the reserved row has
  // been without a token for eight cycles, longer than a pick takes to return
  // its token, because that class can no longer read the row.
  logic [63:0] reserve_only;
  logic        reserve_ready;
  logic [2:0]  reserve_wait;

  for (genvar column = 0; column < 64; column++) begin : g_reserve_only
    assign reserve_only[column] = bank_reserved[column % B] & ~bank_busy[column % B];
  end

  assign reserve_drop     = g1_valid & ~reserve_here & ~chosen_found & (|(eligible & reserve_only));
  assign bank_dropped     = g1_valid & ~chosen_found & blocked_found & ~reserve_drop;
  assign reserve_take     = (g1_valid & ~chosen_found & blocked_found & ~reserve_valid) | held_reserve;
  assign reserve_ready    = |(group_onehot[reserve_row] & class_ready);
  assign reserve_credited = |(group_onehot[reserve_row] & (deficit_positive | return_drop | return_done));
  assign foreign_drop     = reserve_drop & ~group_onehot[reserve_row][g1_class];
  assign reserve_passed   = g1_valid & reserve_here & ~reserve_once & chosen_found & (chosen_column != reserve_column) & row_bits[reserve_column];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid  <= 1'b0;
      reserve_once   <= 1'b0;
      reserve_row    <= '0;
      reserve_column <= '0;
      reserve_wait   <= '0;
    end else if (!reserve_valid) begin
      reserve_wait <= '0;
      if (claim_start) begin
        reserve_valid  <= 1'b1;
        reserve_once   <= 1'b1;
        reserve_row    <= claim_row;
        reserve_column <= claim_column;
      end else if (reserve_take) begin
        reserve_valid  <= 1'b1;
        reserve_once   <= held_reserve;
        reserve_row    <= g1_row;
        reserve_column <= blocked_column;
      end
    end else if (g1_valid & reserve_here) begin
      reserve_wait <= '0;
      if ((chosen_found & (chosen_column == reserve_column)) | ~row_bits[reserve_column] | once_spent | row_empty) begin
        reserve_valid <= 1'b0;
      end
    end else if (reserve_ready) begin
      reserve_wait <= '0;
    end else if (reserve_wait == 3'd7) begin
      reserve_valid <= 1'b0;
    end else begin
      reserve_wait <= reserve_wait + 3'd1;
    end
  end

  // G1 RESERVATION CLAIM
  // A claim is dropped when its row picks without the reservation in its way,
  // and when a read leaves its row inactive, also in the cycle that the claim
  // would start.
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid  <= 1'b0;
      claim_row    <= '0;
      claim_column <= '0;
      claim_class  <= '0;
    end else if (claim_start) begin
      claim_valid <= 1'b0;
    end else if (claim_take) begin
      claim_valid  <= 1'b1;
      claim_row    <= g1_row;
      claim_column <= blocked_column;
      claim_class  <= g1_class;
    end else if ((chosen & (g1_row == claim_row) & ~held_elsewhere) | claim_empty) begin
      claim_valid <= 1'b0;
    end
  end

  // G5 RESULT MERGE
  // Results come back at one fixed stage, so at most one bank is valid.
  always_comb begin
    done_valid    = |res_valid;
    done_made     = |(res_valid & res_made);
    done_eligible = |(res_valid & res_eligible);
    done_sender   = '0;
    done_class    = '0;
    done_payload  = '0;
    for (int b = 0; b < B; b++) begin
      done_sender  = done_sender | (res_sender[b*SENDER_W +: SENDER_W] & {SENDER_W{res_valid[b]}});
      done_class   = done_class | (res_class[b*CLASS_W +: CLASS_W] & {CLASS_W{res_valid[b]}});
      done_payload = done_payload | (res_payload[b*PAYLOAD_W +: PAYLOAD_W] & {PAYLOAD_W{res_valid[b]}});
    end
  end

  // REQUEST-PATH QUEUE
  logic        queue_valid;
  logic [5:0]  queue_row;
  logic [63:0] queue_mask;
  logic [63:0] queue_data;
  logic        queue_pop;

  csch_bitmap_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .upd_valid  (upd_valid),
    .upd_sender (upd_sender),
    .upd_set    (upd_set),
    .upd_ready  (upd_ready),
    .head_valid (queue_valid),
    .head_row   (queue_row),
    .head_mask  (queue_mask),
    .head_data  (queue_data),
    .pop        (queue_pop)
  );

  // WRITE PORT, initialisation first, then grant-path clears, then the queue
  logic grant_clear;

  assign grant_clear = done_valid & ~done_eligible;

  always_comb begin
    write_enable = 1'b1;
    write_row    = init_row;
    write_mask   = '1;
    write_data   = '0;
    queue_pop    = 1'b0;
    if (init_done) begin
      if (grant_clear) begin
        write_row  = done_sender[SENDER_W-1:6];
        write_mask = 64'd1 << done_sender[5:0];
      end else begin
        write_enable = queue_valid;
        write_row    = queue_row;
        write_mask   = queue_mask;
        write_data   = queue_data;
        queue_pop    = queue_valid;
      end
    end
  end

  // GROUP-ACTIVE VECTOR, a set wins over a clear
  logic [G-1:0] active_set;
  logic [G-1:0] active_clear;

  assign active_set   = ((done_valid & done_eligible) ? (G'(1) << done_sender[SENDER_W-1:6]) : '0) | ((queue_pop & (|queue_data)) ? (G'(1) << queue_row) : '0);
  assign active_clear = (g1_valid & row_empty) ? (G'(1) << g1_row) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= (active & ~active_clear) | active_set;
    end
  end

endmodule
