// Sender-state bank with its conflict queue and read-modify-write pipeline.
module csch_bank
  import csch_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [CAP_W-1:0]     default_cap,
  output logic                 init_done,

  // REQUEST BUS
  input  logic                 bus_valid,
  input  logic [2:0]           bus_op,
  input  logic [SENDER_W-1:0]  bus_sender,
  input  logic [OUT_W-1:0]     bus_amount,
  input  logic [CLASS_W-1:0]   bus_class,
  output logic                 room,

  // GRANT COMMAND AND RESULT
  input  logic                 cmd_valid,
  input  logic [SENDER_W-1:0]  cmd_sender,
  input  logic [CLASS_W-1:0]   cmd_class,
  output logic                 full,
  output logic                 res_valid,
  output logic                 res_made,
  output logic                 res_eligible,
  output logic [SENDER_W-1:0]  res_sender,
  output logic [CLASS_W-1:0]   res_class,
  output logic [PAYLOAD_W-1:0] res_payload,

  // BITMAP UPDATE
  output logic                 upd_valid,
  output logic [SENDER_W-1:0]  upd_sender,
  output logic                 upd_set,
  input  logic                 upd_ready,

  // RELEASES, STATISTICS AND INDIRECT READ
  output logic                 rel_valid,
  output logic [INF_W-1:0]     rel_amount,
  output logic                 stat_clamped,
  output logic                 read_valid,
  output logic [63:0]          read_state
);

  localparam int LOCAL_W = SENDER_W - 3;   // sender bits above the bank number
  localparam int WORD_W  = 8;
  localparam int QUEUE_W = 3 + LOCAL_W + OUT_W + CLASS_W;

  localparam logic [2:0] BANK_ID = 3'(BANK);

  // SIGNALS SHARED BY THE STAGES
  logic               init_done_next;
  logic               grant_read;
  logic               grant_displace;
  logic               buffer_write;
  logic               request_start;
  logic               request_ready;
  logic               command_valid;
  logic [LOCAL_W-1:0] command_sender;
  logic [CLASS_W-1:0] command_class;
  logic               held;
  logic               modify_valid;
  logic               modify_grant;
  logic               modify_displaced;
  logic               modify_writes;
  logic [WORD_W-1:0]  modify_address;
  logic               modify_half;
  logic [2:0]         modify_op;
  logic [1:0]         modify_from_buffer;
  logic               modify_from_memory;
  logic               modify_request;
  logic               queue_pop;
  logic [2:0]         queue_count;
  logic [2:0]         head_op;
  logic [LOCAL_W-1:0] head_sender;
  logic [OUT_W-1:0]   head_amount;
  logic [CLASS_W-1:0] head_class;

  assign modify_request = modify_valid & ~modify_grant;
  assign queue_pop    = modify_request;

  // INITIALISATION
  logic              init_clock;
  logic [WORD_W-1:0] init_address;

  csch_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (rst | ~init_done),
    .test_enable (scan_en),
    .gclk        (init_clock)
  );

  always_ff @(posedge init_clock) begin
    if (rst)
      init_address <= '0;
    else
      init_address <= init_address + 1'b1;
  end

  assign init_done_next = init_done | (&init_address);

  always_ff @(posedge clk) begin
    if (rst)
      init_done <= 1'b0;
    else
      init_done <= init_done_next;
  end

  // GRANT COMMAND (G2)
  // The command register keeps its grant until the result has left, because
  // full holds the next command off for two cycles.
  logic command_clock;

  csch_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_sender <= cmd_sender[SENDER_W-1:3];
    command_class  <= cmd_class;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      held          <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      held          <= grant_displace;
    end
  end

  // CONFLICT QUEUE
  logic [QUEUE_W-1:0] queue_entry [4];
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         queue_count_next;
  logic               queue_push;

  assign queue_push = bus_valid & room;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic               entry_clock;
    logic [QUEUE_W-1:0] entry;

    csch_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == 2'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {bus_op, bus_sender[SENDER_W-1:3], bus_amount, bus_class};
    end

    assign queue_entry[i] = entry;
  end

  assign {head_op, head_sender, head_amount, head_class} = queue_entry[queue_head];

  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      room        <= 1'b0;
    end else begin
      queue_head  <= queue_head + 2'(queue_pop);
      queue_tail  <= queue_tail + 2'(queue_push);
      queue_count <= queue_count_next;
      room        <= init_done_next & ~queue_count_next[2];
    end
  end

  // WRITE BUFFER
  // Two entries of whole words, oldest drained first. The newer entry is the
  // one before the write pointer.
  logic              buffer_valid [2];
  logic [WORD_W-1:0] buffer_address [2];
  logic [127:0]      buffer_data [2];
  logic              write_pointer;
  logic              read_pointer;
  logic [127:0]      push_word;
  logic [1:0]        buffer_count;
  logic [1:0]        committed;          // buffered writes and the one in G3

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic              entry_clock;
    logic [WORD_W-1:0] address;
    logic [127:0]      data;

    csch_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (modify_writes & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= modify_address;
      data    <= push_word;
    end

    assign buffer_address[i] = address;
    assign buffer_data[i]    = data;

    always_ff @(posedge clk) begin
      if (rst)
        buffer_valid[i] <= 1'b0;
      else if (modify_writes & (write_pointer == 1'(i)))
        buffer_valid[i] <= 1'b1;
      else if (buffer_write & (read_pointer == 1'(i)))
        buffer_valid[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ modify_writes;
      read_pointer  <= read_pointer ^ buffer_write;
    end
  end

  assign buffer_count = 2'(buffer_valid[0]) + 2'(buffer_valid[1]);
  assign committed    = buffer_count + 2'(modify_writes);

  // PORT ARBITRATION
  // A request starts only when its write and its bitmap update are sure to
  // find room. With full low a grant may arrive in the same cycle, so the
  // request then needs an empty buffer.
  assign request_ready = (queue_count != '0)
                       & ~upd_valid
                       & ~modify_request
                       & ((committed == 2'd0) | ((committed == 2'd1) & full & ~command_valid));

  csch_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .queue_count    (queue_count),
    .held           (held),
    .grant          (command_valid),
    .write_pending  (buffer_valid[0] | buffer_valid[1]),
    .request_ready  (request_ready),
    .grant_read     (grant_read),
    .grant_displace (grant_displace),
    .buffer_write   (buffer_write),
    .request_start  (request_start)
  );

  // FULL FLAG
  // Full covers the two cycles after a command, so commands come at most
  // one in three, and any cycle in which one more grant could overflow the
  // write buffer.
  logic       read_writes;
  logic [1:0] committed_next;

  assign read_writes    = grant_read | held | (request_start & (head_op != OP_READ));
  assign committed_next = committed - 2'(buffer_write) + 2'(read_writes);

  always_ff @(posedge clk) begin
    if (rst)
      full <= 1'b1;
    else
      full <= ~init_done_next | cmd_valid | command_valid | (committed_next >= 2'd2);
  end

  // MACRO PORT
  logic               read_issue;
  logic [LOCAL_W-1:0] read_sender;
  logic [WORD_W-1:0]  read_address;
  logic               memory_enable;
  logic               memory_write;
  logic [WORD_W-1:0]  memory_address;
  logic [127:0]       memory_wdata;
  logic [127:0]       memory_rdata;

  assign read_issue   = grant_read | held | request_start;
  assign read_sender  = (grant_read | held) ? command_sender : head_sender;
  assign read_address = read_sender[LOCAL_W-1:1];

  assign memory_enable  = ~init_done | buffer_write | read_issue;
  assign memory_write   = ~init_done | buffer_write;
  assign memory_address = ~init_done ? init_address
                        : buffer_write ? buffer_address[read_pointer]
                        : read_address;

  // Write data is zero unless the oldest entry is valid, which also clears
  // the bank during initialisation.
  assign memory_wdata = buffer_valid[read_pointer] ? buffer_data[read_pointer] : '0;

  csch_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // FORWARDING CHOICE
  // A read is issued only with at most one write committed, so at most one
  // source can hold a newer copy of the word: the write leaving G3 this cycle
  // or the single buffered entry. The choice is registered so G3 only selects.
  logic push_hit;
  logic buffer_hit;

  assign push_hit   = modify_writes & (modify_address == read_address);
  assign buffer_hit = buffer_valid[~write_pointer] & (buffer_address[~write_pointer] == read_address);

  // MODIFY STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid  <= 1'b0;
      modify_writes <= 1'b0;
    end else begin
      modify_valid  <= read_issue;
      modify_writes <= read_writes;
    end
  end

  always_ff @(posedge clk) begin
    modify_grant          <= grant_read | held;
    modify_displaced      <= held;
    modify_address        <= read_address;
    modify_half           <= read_sender[0];
    modify_op             <= head_op;
    modify_from_buffer[0] <= write_pointer ? buffer_hit : push_hit;
    modify_from_buffer[1] <= write_pointer ? push_hit : buffer_hit;
    modify_from_memory    <= ~push_hit & ~buffer_hit;
  end

  // MERGE AND MODIFY (G3)
  logic [127:0]     word;
  logic [63:0]      state;
  logic [63:0]      state_after;
  logic             made;
  logic [INF_W-1:0] released;
  logic             clamped;
  logic             listed_before;

  assign word = ({128{modify_from_memory}} & memory_rdata)
              | ({128{modify_from_buffer[0]}} & buffer_data[0])
              | ({128{modify_from_buffer[1]}} & buffer_data[1]);

  assign state         = modify_half ? word[127:64] : word[63:0];
  assign listed_before = state[ST_LISTED_BIT];

  csch_bank_modify u_modify (
    .state         (state),
    .grant         (modify_grant),
    .op            (modify_op),
    .amount        (head_amount),
    .request_class (head_class),
    .default_cap   (default_cap),
    .state_after   (state_after),
    .made          (made),
    .released      (released),
    .clamped       (clamped)
  );

  assign push_word = modify_half ? {state_after, word[63:0]} : {word[127:64], state_after};

  // HOLDING STAGE (G4)
  // Holds a grant result for one cycle, and the state of an indirect read.
  logic        g4_load;
  logic        g4_clock;
  logic        g4_valid;
  logic [59:0] g4_state;               // state bits 63:4
  logic        g4_listed;
  logic        g4_made;

  assign g4_load = modify_valid & (modify_grant ? ~modify_displaced : (modify_op == OP_READ));

  csch_clock_gate u_g4_gate (
    .clk         (clk),
    .enable      (g4_load),
    .test_enable (scan_en),
    .gclk        (g4_clock)
  );

  always_ff @(posedge g4_clock) begin
    g4_state  <= state_after[63:4];
    g4_listed <= state_after[ST_LISTED_BIT];
    g4_made   <= made;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g4_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      g4_valid <= modify_valid & modify_grant & ~modify_displaced;
      read_valid <= modify_request & (modify_op == OP_READ);
    end
  end

  assign read_state = {g4_state, 3'b000, g4_listed};

  // RESULT (G5)
  // A grant read one cycle late skips the holding stage and returns in the
  // same cycle as an undisturbed one.
  logic               result_load;
  logic               result_from_exec;
  logic               result_clock;
  logic [LOCAL_W-1:0] result_sender;
  logic [OUT_W-1:0]   result_outstanding;
  logic [INF_W-1:0]   result_inflight;
  logic [CLASS_W-1:0] result_state_class;

  assign result_from_exec = modify_valid & modify_displaced;
  assign result_load      = g4_valid | result_from_exec;

  csch_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_class     <= command_class;
    result_sender <= command_sender;
    if (result_from_exec) begin
      res_made           <= made;
      res_eligible       <= state_after[ST_LISTED_BIT];
      result_outstanding <= state_after[ST_OUT_LSB +: OUT_W];
      result_inflight    <= state_after[ST_INF_LSB +: INF_W];
      result_state_class <= state_after[ST_CLASS_LSB +: CLASS_W];
    end else begin
      res_made           <= g4_made;
      res_eligible       <= g4_listed;
      result_outstanding <= g4_state[ST_OUT_LSB-4 +: OUT_W];
      result_inflight    <= g4_state[ST_INF_LSB-4 +: INF_W];
      result_state_class <= g4_state[ST_CLASS_LSB-4 +: CLASS_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= result_load;
  end

  assign res_sender  = {result_sender, BANK_ID};
  assign res_payload = {result_state_class, res_sender, result_outstanding, result_inflight};

  // BITMAP UPDATE
  // Every writing request operation loads the update register, and the
  // update is offered only if eligibility changed. The compare is made after
  // the register to keep it out of G3.
  logic               update_load;
  logic               update_clock;
  logic               update_pending;
  logic               update_listed;
  logic [LOCAL_W-1:0] update_sender;

  assign update_load = modify_request & modify_writes;

  csch_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (scan_en),
    .gclk        (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_sender <= head_sender;
    update_listed <= listed_before;
    upd_set       <= state_after[ST_LISTED_BIT];
  end

  always_ff @(posedge clk) begin
    if (rst)
      update_pending <= 1'b0;
    else
      update_pending <= update_load | (upd_valid & ~upd_ready);
  end

  assign upd_valid  = update_pending & (upd_set != update_listed);
  assign upd_sender = {update_sender, BANK_ID};

  // CREDIT RELEASE
  logic release_load;
  logic release_clock;

  assign release_load = modify_request & ((modify_op == OP_RETURN) | (modify_op == OP_RESET));

  csch_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_load),
    .test_enable (scan_en),
    .gclk        (release_clock)
  );

  always_ff @(posedge release_clock) begin
    rel_amount <= released;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid    <= 1'b0;
      stat_clamped <= 1'b0;
    end else begin
      rel_valid    <= release_load;
      stat_clamped <= modify_request & clamped;
    end
  end

endmodule
