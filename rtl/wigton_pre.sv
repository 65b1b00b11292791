module wigton_pre
  import pre_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing0_valid,
  input  logic [95:0]  ing0_desc,
  output logic         ing0_ready,
  input  logic         ing1_valid,
  input  logic [95:0]  ing1_desc,
  output logic         ing1_ready,

  output logic         slot0_valid,
  output logic [127:0] slot0_data,
  input  logic         slot0_credit,
  output logic         slot1_valid,
  output logic [127:0] slot1_data,
  input  logic         slot1_credit,
  output logic         slot2_valid,
  output logic [127:0] slot2_data,
  input  logic         slot2_credit,
  output logic         slot3_valid,
  output logic [127:0] slot3_data,
  input  logic         slot3_credit,

  output logic         cnt0_valid,
  output logic [31:0]  cnt0_handle,
  output logic [15:0]  cnt0_copies,
  output logic         cnt1_valid,
  output logic [31:0]  cnt1_handle,
  output logic [15:0]  cnt1_copies,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CTX_W = $clog2(CONTEXTS);

  // resets
  logic core_allow;
  logic core_reset;
  logic cfg_allow;
  logic cfg_reset;

  pre_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .allow (core_allow),
    .reset (core_reset)
  );

  pre_reset_sync u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .allow (cfg_allow),
    .reset (cfg_reset)
  );

  // register port, configuration side
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_request;

  pre_reg_cfg u_reg_cfg (
    .cfg_clk    (cfg_clk),
    .cfg_reset  (cfg_reset),
    .cfg_allow  (cfg_allow),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_request (core_request)
  );

  // register port, core side
  logic                  bank_req_valid;
  logic                  bank_req_we;
  logic [PTR_W-1:0]      bank_req_ptr;
  logic [63:0]           bank_req_wdata;
  logic [QUADRANTS-1:0]  bank_ret_valid;
  logic [QUADRANTS-1:0][63:0] bank_ret_data;
  logic                  table_req_valid;
  logic                  table_req_we;
  logic [2:0]            table_req_sel;
  logic [7:0]            table_req_row;
  logic [63:0]           table_req_wdata;
  logic                  table_done;
  logic [63:0]           table_rdata;
  logic                  traffic_enable;
  logic                  epoch;
  logic [1:0]            accepted;
  logic [WALKERS-1:0]    walk_end;
  logic [WALKERS-1:0]    walk_end_epoch;
  logic [WALKERS-1:0]    node_error;
  logic [WALKERS-1:0]    hop_limit;
  logic [1:0]            group_errors;
  logic [1:0]            session_misses;

  pre_reg_core u_reg_core (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .request_seen    (core_request),
    .bank_req_valid  (bank_req_valid),
    .bank_req_we     (bank_req_we),
    .bank_req_ptr    (bank_req_ptr),
    .bank_req_wdata  (bank_req_wdata),
    .bank_ret_valid  (bank_ret_valid),
    .bank_ret_data   (bank_ret_data),
    .table_req_valid (table_req_valid),
    .table_req_we    (table_req_we),
    .table_req_sel   (table_req_sel),
    .table_req_row   (table_req_row),
    .table_req_wdata (table_req_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .traffic_enable  (traffic_enable),
    .epoch           (epoch),
    .accepted        (accepted),
    .walk_end        (walk_end),
    .walk_end_epoch  (walk_end_epoch),
    .node_error      (node_error),
    .hop_limit       (hop_limit),
    .group_errors    (group_errors),
    .session_misses  (session_misses)
  );

  // ingress
  logic    [WALKERS-1:0] start_valid;
  logic    [WALKERS-1:0] start_ready;
  packet_t [WALKERS-1:0] start_packet;

  logic [WALKERS-1:0] walker_full;

  pre_ingress u_ingress (
    .clk             (clk),
    .reset           (core_reset),
    .allow           (core_allow),
    .scan_en         (scan_en),
    .ing0_valid      (ing0_valid),
    .ing0_desc       (ing0_desc),
    .ing0_ready      (ing0_ready),
    .ing1_valid      (ing1_valid),
    .ing1_desc       (ing1_desc),
    .ing1_ready      (ing1_ready),
    .traffic_enable  (traffic_enable),
    .epoch           (epoch),
    .accepted        (accepted),
    .start_valid     (start_valid),
    .start_packet    (start_packet),
    .start_ready     (start_ready),
    .table_req_valid (table_req_valid),
    .table_req_we    (table_req_we),
    .table_req_sel   (table_req_sel),
    .table_req_row   (table_req_row),
    .table_req_wdata (table_req_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .group_errors    (group_errors),
    .session_misses  (session_misses),
    .walker_full     (walker_full)
  );

  // walkers and expanders
  logic        [WALKERS-1:0] order_valid;
  packet_t     [WALKERS-1:0] order_packet;
  logic        [WALKERS-1:0][CTX_W-1:0] order_ctx;
  logic        [WALKERS-1:0] order_room;
  logic        [WALKERS-1:0] e0_valid;
  logic        [WALKERS-1:0][3:0] e0_bank;
  logic        [WALKERS-1:0][ROW_W-1:0] e0_row;
  logic        [WALKERS-1:0] e6_valid;
  logic        [WALKERS-1:0][63:0] e6_data;
  logic        [WALKERS-1:0] entry_valid;
  logic        [WALKERS-1:0][CTX_W-1:0] entry_ctx;
  node_entry_t [WALKERS-1:0] entry;
  logic        [WALKERS-1:0][CONTEXTS-1:0][NODE_FREE_W-1:0] node_free;
  logic        [WALKERS-1:0][LANES-1:0] lane_valid;
  replica_t    [WALKERS-1:0][LANES-1:0] lane_replica;
  logic        [WALKERS-1:0][LANES-1:0] lane_pop;
  logic        [WALKERS-1:0] count_valid;
  logic        [WALKERS-1:0][31:0] count_handle;
  logic        [WALKERS-1:0][COUNT_W-1:0] count_copies;
  logic        [WALKERS-1:0] count_pop;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    pre_walker #(
      .CONTEXTS (CONTEXTS)
    ) u_walker (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .start_valid    (start_valid[w]),
      .start_packet   (start_packet[w]),
      .start_ready    (start_ready[w]),
      .order_valid    (order_valid[w]),
      .order_packet   (order_packet[w]),
      .order_ctx      (order_ctx[w]),
      .order_room     (order_room[w]),
      .e0_valid       (e0_valid[w]),
      .e0_bank        (e0_bank[w]),
      .e0_row         (e0_row[w]),
      .e6_valid       (e6_valid[w]),
      .e6_data        (e6_data[w]),
      .entry_valid    (entry_valid[w]),
      .entry_ctx      (entry_ctx[w]),
      .entry          (entry[w]),
      .node_free      (node_free[w]),
      .walk_end       (walk_end[w]),
      .walk_end_epoch (walk_end_epoch[w]),
      .node_error     (node_error[w]),
      .hop_limit      (hop_limit[w])
    );
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_expander
    pre_expander #(
      .CONTEXTS (CONTEXTS)
    ) u_expander (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .order_valid  (order_valid[w]),
      .order_packet (order_packet[w]),
      .order_ctx    (order_ctx[w]),
      .order_room   (order_room[w]),
      .entry_valid  (entry_valid[w]),
      .entry_ctx    (entry_ctx[w]),
      .entry        (entry[w]),
      .node_free    (node_free[w]),
      .lane_valid   (lane_valid[w]),
      .lane_replica (lane_replica[w]),
      .lane_pop     (lane_pop[w]),
      .count_valid  (count_valid[w]),
      .count_handle (count_handle[w]),
      .count_copies (count_copies[w]),
      .count_pop    (count_pop[w])
    );
  end

  // crossbar hub
  logic [WALKERS-1:0] e1_valid;
  logic [WALKERS-1:0][3:0] e1_bank;
  logic [WALKERS-1:0][ROW_W-1:0] e1_row;
  logic [QUADRANTS-1:0][WALKERS-1:0] e5_valid;
  logic [QUADRANTS-1:0][WALKERS-1:0][63:0] e5_data;

  pre_hub u_hub (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .e0_valid (e0_valid),
    .e0_bank  (e0_bank),
    .e0_row   (e0_row),
    .e1_valid (e1_valid),
    .e1_bank  (e1_bank),
    .e1_row   (e1_row),
    .e5_valid (e5_valid),
    .e5_data  (e5_data),
    .e6_valid (e6_valid),
    .e6_data  (e6_data)
  );

  // quadrant stations and node banks
  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quad
    logic [WALKERS-1:0] e2_valid;
    logic [WALKERS-1:0][1:0] e2_bank;
    logic [WALKERS-1:0][ROW_W-1:0] e2_row;
    logic [1:0] e2_prio;
    logic e2_reg_valid;
    logic e2_reg_we;
    logic [1:0] e2_reg_bank;
    logic [ROW_W-1:0] e2_reg_row;
    logic [63:0] e2_reg_wdata;
    logic [3:0][4:0] e4_tag;
    logic [3:0][63:0] e4_data;

    pre_quadrant #(
      .QUADRANT (q)
    ) u_quad (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .e1_valid       (e1_valid),
      .e1_bank        (e1_bank),
      .e1_row         (e1_row),
      .bank_req_valid (bank_req_valid),
      .bank_req_we    (bank_req_we),
      .bank_req_ptr   (bank_req_ptr),
      .bank_req_wdata (bank_req_wdata),
      .e2_valid       (e2_valid),
      .e2_bank        (e2_bank),
      .e2_row         (e2_row),
      .e2_prio        (e2_prio),
      .e2_reg_valid   (e2_reg_valid),
      .e2_reg_we      (e2_reg_we),
      .e2_reg_bank    (e2_reg_bank),
      .e2_reg_row     (e2_reg_row),
      .e2_reg_wdata   (e2_reg_wdata),
      .e4_tag         (e4_tag),
      .e4_data        (e4_data),
      .e5_valid       (e5_valid[q]),
      .e5_data        (e5_data[q]),
      .e5_reg_valid   (bank_ret_valid[q]),
      .e5_reg_data    (bank_ret_data[q])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pre_node_bank #(
      .BANK (b)
    ) u_bank (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .e2_valid     (g_quad[b/4].e2_valid),
      .e2_bank      (g_quad[b/4].e2_bank),
      .e2_row       (g_quad[b/4].e2_row),
      .e2_prio      (g_quad[b/4].e2_prio),
      .e2_reg_valid (g_quad[b/4].e2_reg_valid),
      .e2_reg_we    (g_quad[b/4].e2_reg_we),
      .e2_reg_bank  (g_quad[b/4].e2_reg_bank),
      .e2_reg_row   (g_quad[b/4].e2_reg_row),
      .e2_reg_wdata (g_quad[b/4].e2_reg_wdata),
      .e4_tag       (g_quad[b/4].e4_tag[b%4]),
      .e4_data      (g_quad[b/4].e4_data[b%4])
    );
  end

  // lanes and counts
  logic [LANES-1:0] slot_valid;
  logic [LANES-1:0][127:0] slot_data;
  logic [LANES-1:0] slot_credit;
  logic [1:0] cnt_valid;
  logic [1:0][31:0] cnt_handle;
  logic [1:0][COUNT_W-1:0] cnt_copies;

  assign slot_credit = {slot3_credit, slot2_credit, slot1_credit, slot0_credit};

  pre_slot_sched u_slots (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_replica (lane_replica),
    .lane_pop     (lane_pop),
    .count_valid  (count_valid),
    .count_handle (count_handle),
    .count_copies (count_copies),
    .count_pop    (count_pop),
    .slot_valid   (slot_valid),
    .slot_data    (slot_data),
    .slot_credit  (slot_credit),
    .walker_full  (walker_full),
    .cnt_valid    (cnt_valid),
    .cnt_handle   (cnt_handle),
    .cnt_copies   (cnt_copies)
  );

  assign slot0_valid = slot_valid[0];
  assign slot0_data = slot_data[0];
  assign slot1_valid = slot_valid[1];
  assign slot1_data = slot_data[1];
  assign slot2_valid = slot_valid[2];
  assign slot2_data = slot_data[2];
  assign slot3_valid = slot_valid[3];
  assign slot3_data = slot_data[3];

  assign cnt0_valid = cnt_valid[0];
  assign cnt0_handle = cnt_handle[0];
  assign cnt0_copies = cnt_copies[0];
  assign cnt1_valid = cnt_valid[1];
  assign cnt1_handle = cnt_handle[1];
  assign cnt1_copies = cnt_copies[1];

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
