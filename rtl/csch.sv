// Pull-credit grant scheduler of one 800G port.
module csch #(
  parameter int NUM_CLASSES = 4
) (
  // CORE CLOCK, RESET AND TEST (south)
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // REQUESTS (west)
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // GRANTS (east)
  output logic        grant_valid,
  output logic [63:0] grant_data,
  input  logic        grant_ready,

  // RECEIVE-BUFFER DEPTH (south)
  input  logic [23:0] rxbuf_depth,

  // REGISTER PORT (north)
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata
);

  import csch_pkg::*;

  localparam int C = NUM_CLASSES;
  localparam int B = NUM_BANKS;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  logic rst_core;
  logic rst_csr;

  csch_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  csch_reset_sync u_csr_reset (
    .clk       (clk_csr),
    .rst_n     (rst_csr_n),
    .scan_mode (scan_mode),
    .rst       (rst_csr)
  );

  // CONFIGURATION FROM THE REGISTERS
  logic                   sched_enable;
  logic [CAP_W-1:0]       default_cap;
  logic [C*8-1:0]         class_weight;
  logic [C*17-1:0]        class_rate;
  logic [C*16-1:0]        class_burst;
  logic [16:0]            port_rate;
  logic [15:0]            port_burst;
  logic [23:0]            bdp;
  logic [23:0]            depth_low;
  logic [23:0]            depth_high;
  logic [3:0]             filter_shift;
  logic [NUM_GROUPS*CLASS_W-1:0] group_class;
  logic                   class_map_we;
  logic [5:0]             class_map_group;
  logic [CLASS_W-1:0]     class_map_class;

  // INDIRECT SENDER ACCESS
  logic                   ind_valid;
  logic [2:0]             ind_op;
  logic [SENDER_W-1:0]    ind_sender;
  logic [CAP_W-1:0]       ind_data;
  logic                   ind_ready;
  logic [B-1:0]           read_valid;
  logic [B*64-1:0]        read_state;

  // REQUEST BUS
  logic [B-1:0]           bus_valid;
  logic [2:0]             bus_op;
  logic [SENDER_W-1:0]    bus_sender;
  logic [OUT_W-1:0]       bus_amount;
  logic [CLASS_W-1:0]     bus_class;
  logic [B-1:0]           bank_room;

  // GRANT COMMANDS AND RESULTS
  logic [B-1:0]           cmd_valid;
  logic [SENDER_W-1:0]    cmd_sender;
  logic [CLASS_W-1:0]     cmd_class;
  logic [B-1:0]           bank_full;
  logic [B-1:0]           res_valid;
  logic [B-1:0]           res_made;
  logic [B-1:0]           res_eligible;
  logic [B*SENDER_W-1:0]  res_sender;
  logic [B*CLASS_W-1:0]   res_class;
  logic [B*PAYLOAD_W-1:0] res_payload;

  // BITMAP UPDATES FROM THE REQUEST PATH
  logic [B-1:0]           upd_valid;
  logic [B*SENDER_W-1:0]  upd_sender;
  logic [B-1:0]           upd_set;
  logic [B-1:0]           upd_ready;

  // CREDIT RELEASES AND STATISTICS
  logic [B-1:0]           rel_valid;
  logic [B*INF_W-1:0]     rel_amount;
  logic [B-1:0]           stat_clamped;
  logic                   stat_request;
  logic                   stat_bad_type;
  logic                   stat_grant;

  // PICK EVENTS TO PACER AND OVERCOMMIT
  logic                   pick_valid;
  logic [CLASS_W-1:0]     pick_class;
  logic                   drop_valid;
  logic [CLASS_W-1:0]     drop_class;
  logic                   done_valid;
  logic                   done_made;
  logic [CLASS_W-1:0]     done_class;
  logic [PAYLOAD_W-1:0]   done_payload;
  logic [C-1:0]           class_ready;
  logic                   port_ready;
  logic                   room_ready;
  logic                   oc_ready;

  // STATUS
  logic [B-1:0]           bank_init_done;
  logic                   sched_init_done;
  logic                   init_done;
  logic [23:0]            filtered_depth;
  logic [24:0]            allowed_credit;
  logic [TOTAL_W-1:0]     total_credit;

  assign init_done = &bank_init_done & sched_init_done;

  // REQUEST INTAKE
  csch_intake u_intake (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .group_class  (group_class),
    .ind_valid    (ind_valid),
    .ind_op       (ind_op),
    .ind_sender   (ind_sender),
    .ind_data     (ind_data),
    .ind_ready    (ind_ready),
    .bus_valid    (bus_valid),
    .bus_op       (bus_op),
    .bus_sender   (bus_sender),
    .bus_amount   (bus_amount),
    .bus_class    (bus_class),
    .bank_room    (bank_room),
    .stat_request (stat_request),
    .stat_bad_type(stat_bad_type)
  );

  // SENDER STATE BANKS
  for (genvar b = 0; b < B; b++) begin : g_bank
    csch_bank #(.BANK(b)) u_bank (
      .clk          (clk_core),
      .rst          (rst_core),
      .scan_en      (scan_en),
      .default_cap  (default_cap),
      .init_done    (bank_init_done[b]),
      .bus_valid    (bus_valid[b]),
      .bus_op       (bus_op),
      .bus_sender   (bus_sender),
      .bus_amount   (bus_amount),
      .bus_class    (bus_class),
      .room         (bank_room[b]),
      .cmd_valid    (cmd_valid[b]),
      .cmd_sender   (cmd_sender),
      .cmd_class    (cmd_class),
      .full         (bank_full[b]),
      .res_valid    (res_valid[b]),
      .res_made     (res_made[b]),
      .res_eligible (res_eligible[b]),
      .res_sender   (res_sender[b*SENDER_W +: SENDER_W]),
      .res_class    (res_class[b*CLASS_W +: CLASS_W]),
      .res_payload  (res_payload[b*PAYLOAD_W +: PAYLOAD_W]),
      .upd_valid    (upd_valid[b]),
      .upd_sender   (upd_sender[b*SENDER_W +: SENDER_W]),
      .upd_set      (upd_set[b]),
      .upd_ready    (upd_ready[b]),
      .rel_valid    (rel_valid[b]),
      .rel_amount   (rel_amount[b*INF_W +: INF_W]),
      .stat_clamped (stat_clamped[b]),
      .read_valid   (read_valid[b]),
      .read_state   (read_state[b*64 +: 64])
    );
  end

  // SCHEDULER
  csch_sched #(.NUM_CLASSES(C)) u_sched (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .init_done       (sched_init_done),
    .enable          (sched_enable & init_done),
    .class_weight    (class_weight),
    .class_map_we    (class_map_we),
    .class_map_group (class_map_group),
    .class_map_class (class_map_class),
    .class_ready     (class_ready),
    .port_ready      (port_ready),
    .room_ready      (room_ready),
    .oc_ready        (oc_ready),
    .pick_valid      (pick_valid),
    .pick_class      (pick_class),
    .drop_valid      (drop_valid),
    .drop_class      (drop_class),
    .cmd_valid       (cmd_valid),
    .cmd_sender      (cmd_sender),
    .cmd_class       (cmd_class),
    .bank_full       (bank_full),
    .res_valid       (res_valid),
    .res_made        (res_made),
    .res_eligible    (res_eligible),
    .res_sender      (res_sender),
    .res_class       (res_class),
    .res_payload     (res_payload),
    .done_valid      (done_valid),
    .done_made       (done_made),
    .done_class      (done_class),
    .done_payload    (done_payload),
    .upd_valid       (upd_valid),
    .upd_sender      (upd_sender),
    .upd_set         (upd_set),
    .upd_ready       (upd_ready)
  );

  // PACING AND GRANT PORT
  csch_pacer #(.NUM_CLASSES(C)) u_pacer (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .class_rate   (class_rate),
    .class_burst  (class_burst),
    .port_rate    (port_rate),
    .port_burst   (port_burst),
    .pick_valid   (pick_valid),
    .pick_class   (pick_class),
    .drop_valid   (drop_valid),
    .drop_class   (drop_class),
    .done_valid   (done_valid),
    .done_made    (done_made),
    .done_class   (done_class),
    .done_payload (done_payload),
    .class_ready  (class_ready),
    .port_ready   (port_ready),
    .room_ready   (room_ready),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .stat_grant   (stat_grant)
  );

  // OVERCOMMIT CONTROL
  csch_overcommit u_overcommit (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .rxbuf_depth    (rxbuf_depth),
    .bdp            (bdp),
    .depth_low      (depth_low),
    .depth_high     (depth_high),
    .filter_shift   (filter_shift),
    .pick_valid     (pick_valid),
    .drop_valid     (drop_valid),
    .done_valid     (done_valid),
    .done_made      (done_made),
    .rel_valid      (rel_valid),
    .rel_amount     (rel_amount),
    .oc_ready       (oc_ready),
    .filtered_depth (filtered_depth),
    .allowed_credit (allowed_credit),
    .total_credit   (total_credit)
  );

  // REGISTERS
  csch_csr #(.NUM_CLASSES(C)) u_csr (
    .clk_csr         (clk_csr),
    .rst_csr         (rst_csr),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .sched_enable    (sched_enable),
    .default_cap     (default_cap),
    .class_weight    (class_weight),
    .class_rate      (class_rate),
    .class_burst     (class_burst),
    .port_rate       (port_rate),
    .port_burst      (port_burst),
    .bdp             (bdp),
    .depth_low       (depth_low),
    .depth_high      (depth_high),
    .filter_shift    (filter_shift),
    .group_class     (group_class),
    .class_map_we    (class_map_we),
    .class_map_group (class_map_group),
    .class_map_class (class_map_class),
    .ind_valid       (ind_valid),
    .ind_op          (ind_op),
    .ind_sender      (ind_sender),
    .ind_data        (ind_data),
    .ind_ready       (ind_ready),
    .read_valid      (read_valid),
    .read_state      (read_state),
    .filtered_depth  (filtered_depth),
    .allowed_credit  (allowed_credit),
    .total_credit    (total_credit),
    .stat_grant      (stat_grant),
    .stat_request    (stat_request),
    .stat_bad_type   (stat_bad_type),
    .stat_clamped    (stat_clamped)
  );

endmodule
