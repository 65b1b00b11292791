module pre_expander
  import pre_pkg::*;
#(
  parameter int CONTEXTS = 8,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     order_valid,
  input  packet_t                  order_packet,
  input  logic [CTX_W-1:0]         order_ctx,
  output logic                     order_room,

  input  logic                     entry_valid,
  input  logic [CTX_W-1:0]         entry_ctx,
  input  node_entry_t              entry,
  output logic [CONTEXTS-1:0][NODE_FREE_W-1:0] node_free,

  output logic [LANES-1:0]         lane_valid,
  output replica_t [LANES-1:0]     lane_replica,
  input  logic [LANES-1:0]         lane_pop,

  output logic                     count_valid,
  output logic [31:0]              count_handle,
  output logic [COUNT_W-1:0]       count_copies,
  input  logic                     count_pop
);

  localparam int PORTS = 32;
  localparam int PORT_W = 5;
  localparam int RANKS = PORTS / LANES;
  localparam int BYTES = PORTS / 8;
  localparam int ORDER_DEPTH = CONTEXTS + 5;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);
  localparam int LANE_DEPTH = 2;
  localparam int COUNT_DEPTH = 2;

  // packet fields kept in the order queue
  typedef struct packed {
    logic [8:0]       mirror_meta;
    logic [15:0]      mirror_rid;
    logic [13:0]      mirror_len;
    logic [4:0]       mirror_port;
    logic             mirror_copy;
    logic [15:0]      excl_id;
    logic             excl_valid;
    logic [4:0]       session;
    logic [8:0]       meta;
    logic [11:0]      group;
    logic [4:0]       in_port;
    logic [13:0]      length;
    logic [31:0]      handle;
    logic [CTX_W-1:0] ctx;
  } record_t;

  // fields that pruning needs from the packet being fetched
  typedef struct packed {
    logic [4:0]       mirror_port;
    logic [15:0]      excl_id;
    logic             excl_valid;
    logic [4:0]       in_port;
    logic [CTX_W-1:0] ctx;
  } fetch_t;

  // node queue entry as stored
  typedef struct packed {
    logic        ends_walk;
    logic        has_node;
    logic        prune_off;
    logic [15:0] rid;
    logic [31:0] ports;
  } stored_node_t;

  // one mirror copy or one node, before the exclusion check
  typedef struct packed {
    logic              mirror;
    logic              ends;
    logic              excl_valid;
    logic [15:0]       excl_id;
    logic [15:0]       rid;
    logic [PORTS-1:0]  mask;
  } fetched_t;

  // one mirror copy or one node after pruning
  typedef struct packed {
    logic              mirror;
    logic              ends;
    logic [15:0]       rid;
    logic [PORTS-1:0]  mask;
  } item_t;

  function automatic logic [ORDER_PTR_W-1:0] order_advance(input logic [ORDER_PTR_W-1:0] ptr);
    order_advance = (ptr == ORDER_PTR_W'(ORDER_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++)
      ones = ones + 4'(bits[i]);
  endfunction

  function automatic logic [RANKS-1:0] lowest(input logic [RANKS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < RANKS; r++) begin
      lowest[r] = bits[r] & ~seen;
      seen = seen | bits[r];
    end
  endfunction

  function automatic logic [2:0] rank(input logic [RANKS-1:0] onehot);
    rank = '0;
    for (int r = 0; r < RANKS; r++)
      rank = rank | (3'(r) & {3{onehot[r]}});
  endfunction

  function automatic logic [PORT_W-1:0] select_offset(input logic [RANKS-1:0] onehot,
                                                      input logic [RANKS-1:0][PORT_W-1:0] offsets);
    select_offset = '0;
    for (int r = 0; r < RANKS; r++)
      select_offset = select_offset | (offsets[r] & {PORT_W{onehot[r]}});
  endfunction

  // order queue
  record_t                        incoming;
  record_t [ORDER_DEPTH-1:0]      records;
  record_t                        fetch_record;
  record_t                        current;
  logic [ORDER_PTR_W-1:0]         write_ptr;
  logic [ORDER_PTR_W-1:0]         fetch_ptr;
  logic [ORDER_PTR_W-1:0]         retire_ptr;
  logic [ORDER_COUNT_W-1:0]       order_count;
  logic [ORDER_COUNT_W-1:0]       pending_count;
  logic                           fetch_load;
  logic                           retire;

  assign incoming.mirror_meta = order_packet.mirror_meta;
  assign incoming.mirror_rid = order_packet.mirror_rid;
  assign incoming.mirror_len = order_packet.mirror_len;
  assign incoming.mirror_port = order_packet.mirror_port;
  assign incoming.mirror_copy = order_packet.mirror_copy;
  assign incoming.excl_id = order_packet.desc.excl_id;
  assign incoming.excl_valid = order_packet.desc.excl_valid;
  assign incoming.session = order_packet.desc.session;
  assign incoming.meta = order_packet.desc.meta;
  assign incoming.group = order_packet.desc.group;
  assign incoming.in_port = order_packet.desc.in_port;
  assign incoming.length = order_packet.desc.length;
  assign incoming.handle = order_packet.desc.handle;
  assign incoming.ctx = order_ctx;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_record
    pre_gated_reg #(
      .WIDTH ($bits(record_t))
    ) u_record (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (order_valid && write_ptr == ORDER_PTR_W'(i)),
      .d       (incoming),
      .q       (records[i])
    );
  end

  // A record stays until its count is queued. The fetch pointer runs ahead of
  // the retire pointer, so that the next packet is fetched while the copies of
  // the one before it are still being placed.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      fetch_ptr <= '0;
      retire_ptr <= '0;
      order_count <= '0;
      pending_count <= '0;
    end else begin
      if (order_valid)
        write_ptr <= order_advance(write_ptr);
      if (fetch_load)
        fetch_ptr <= order_advance(fetch_ptr);
      if (retire)
        retire_ptr <= order_advance(retire_ptr);
      order_count <= order_count + ORDER_COUNT_W'(order_valid) - ORDER_COUNT_W'(retire);
      pending_count <= pending_count + ORDER_COUNT_W'(order_valid) - ORDER_COUNT_W'(fetch_load);
    end
  end

  assign order_room = order_count != ORDER_COUNT_W'(ORDER_DEPTH);
  assign fetch_record = records[fetch_ptr];
  assign current = records[retire_ptr];

  // node queues
  stored_node_t                   incoming_node;
  logic [CONTEXTS-1:0]            node_valid;
  stored_node_t [CONTEXTS-1:0]    node_head;
  logic [CONTEXTS-1:0]            node_pop;
  logic [CONTEXTS-1:0][NODE_FREE_W-1:0] node_count;

  assign incoming_node.ends_walk = entry.ends_walk;
  assign incoming_node.has_node = entry.has_node;
  assign incoming_node.prune_off = entry.prune_off;
  assign incoming_node.rid = entry.rid;
  assign incoming_node.ports = entry.ports;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    pre_fifo #(
      .WIDTH ($bits(stored_node_t)),
      .DEPTH (NODE_DEPTH)
    ) u_nodes (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (entry_valid && entry_ctx == CTX_W'(c)),
      .push_data  (incoming_node),
      .pop        (node_pop[c]),
      .head_valid (node_valid[c]),
      .head_data  (node_head[c]),
      .count      (node_count[c])
    );

    assign node_free[c] = NODE_FREE_W'(NODE_DEPTH) - node_count[c];
  end

  // packet being fetched
  fetch_t       fetch;
  logic         fetch_valid;
  logic         fetch_mirror;
  logic         fetch_fire;
  logic         fetch_finish;
  logic         selected_valid;
  stored_node_t selected;
  logic [PORTS-1:0] prune_port;
  logic [PORTS-1:0] mirror_port;
  fetched_t     fetch_item;
  logic         fetched_valid;
  logic         fetched_take;

  fetch_t       fetch_next;

  assign fetch_next.mirror_port = fetch_record.mirror_port;
  assign fetch_next.excl_id = fetch_record.excl_id;
  assign fetch_next.excl_valid = fetch_record.excl_valid;
  assign fetch_next.in_port = fetch_record.in_port;
  assign fetch_next.ctx = fetch_record.ctx;

  pre_gated_reg #(
    .WIDTH ($bits(fetch_t))
  ) u_fetch (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (fetch_load),
    .d       (fetch_next),
    .q       (fetch)
  );

  always_comb begin
    selected_valid = node_valid[fetch.ctx];
    selected = node_head[fetch.ctx];
    prune_port = '0;
    prune_port[fetch.in_port] = ~selected.prune_off;
    mirror_port = '0;
    mirror_port[fetch.mirror_port] = 1'b1;

    fetch_item.mirror = fetch_mirror;
    fetch_item.ends = ~fetch_mirror & selected.ends_walk;
    fetch_item.excl_valid = ~fetch_mirror & fetch.excl_valid;
    fetch_item.excl_id = fetch.excl_id;
    fetch_item.rid = selected.rid;
    if (fetch_mirror)
      fetch_item.mask = mirror_port;
    else
      fetch_item.mask = selected.ports & ~prune_port & {PORTS{selected.has_node}};
  end

  assign fetch_fire = fetch_valid & (fetch_mirror | selected_valid) & (~fetched_valid | fetched_take);
  assign fetch_finish = fetch_fire & ~fetch_mirror & selected.ends_walk;
  assign fetch_load = (pending_count != '0) & (~fetch_valid | fetch_finish);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_pop
    assign node_pop[c] = fetch_fire & ~fetch_mirror & (fetch.ctx == CTX_W'(c));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_mirror <= 1'b0;
    end else begin
      fetch_valid <= fetch_load | (fetch_valid & ~fetch_finish);
      if (fetch_load)
        fetch_mirror <= fetch_record.mirror_copy;
      else if (fetch_fire)
        fetch_mirror <= 1'b0;
    end
  end

  // fetched item
  fetched_t fetched_item;
  logic     tally_valid;
  logic     tally_take;

  pre_gated_reg #(
    .WIDTH ($bits(fetched_t))
  ) u_fetched (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (fetch_fire),
    .d       (fetch_item),
    .q       (fetched_item)
  );

  assign fetched_take = fetched_valid & (~tally_valid | tally_take);

  always_ff @(posedge clk) begin
    if (reset)
      fetched_valid <= 1'b0;
    else
      fetched_valid <= fetch_fire | (fetched_valid & ~fetched_take);
  end

  // exclusion check and copies per byte
  logic                  excluded;
  item_t                 kept;
  item_t                 tally_item;
  logic [PORTS-1:0]      kept_mask;
  logic [PORTS-1:0]      tally_mask;
  logic [BYTES-1:0][3:0] byte_count;
  logic [BYTES-1:0][3:0] tally_bytes;

  assign excluded = fetched_item.excl_valid && fetched_item.rid == fetched_item.excl_id;
  assign kept_mask = fetched_item.mask & {PORTS{~excluded}};
  assign kept.mirror = fetched_item.mirror;
  assign kept.ends = fetched_item.ends;
  assign kept.rid = fetched_item.rid;
  assign kept.mask = kept_mask;

  for (genvar b = 0; b < BYTES; b++) begin : g_byte_count
    assign byte_count[b] = ones(kept_mask[8 * b +: 8]);
  end

  pre_gated_reg #(
    .WIDTH ($bits(item_t) + 4 * BYTES)
  ) u_tally (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (fetched_take),
    .d       ({kept, byte_count}),
    .q       ({tally_item, tally_bytes})
  );

  assign tally_mask = tally_item.mask;

  always_ff @(posedge clk) begin
    if (reset)
      tally_valid <= 1'b0;
    else
      tally_valid <= fetched_take | (tally_valid & ~tally_take);
  end

  // copy offsets within the item
  logic [BYTES-1:0][4:0]        byte_base;
  logic [PORTS-1:0][PORT_W-1:0] offset;
  logic [5:0]                   total;

  assign byte_base[0] = '0;
  assign byte_base[1] = 5'(tally_bytes[0]);
  assign byte_base[2] = 5'(tally_bytes[0]) + 5'(tally_bytes[1]);
  assign byte_base[3] = 5'(tally_bytes[0]) + 5'(tally_bytes[1]) + 5'(tally_bytes[2]);
  assign total = 6'(tally_bytes[0]) + 6'(tally_bytes[1]) + 6'(tally_bytes[2]) + 6'(tally_bytes[3]);

  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign offset[8 * b + i] = byte_base[b] + 5'(ones(tally_mask[8 * b +: 8] & 8'((1 << i) - 1)));
    end
  end

  // place stage
  // Slot a holds the oldest item and slot b the one after it. A lane takes
  // b's copies once a's copies on that lane are all placed, so that one full
  // lane queue does not hold back the other lanes.
  localparam int SLOT_W = 2 + 16 + PORTS * PORT_W + 6 + COUNT_W;

  logic                         a_valid;
  logic                         a_mirror;
  logic                         a_ends;
  logic [15:0]                  a_rid;
  logic [PORTS-1:0][PORT_W-1:0] a_offset;
  logic [5:0]                   a_total;
  logic [COUNT_W-1:0]           a_base;
  logic [PORTS-1:0]             a_remaining;
  logic                         b_valid;
  logic                         b_mirror;
  logic                         b_ends;
  logic [15:0]                  b_rid;
  logic [PORTS-1:0][PORT_W-1:0] b_offset;
  logic [5:0]                   b_total;
  logic [COUNT_W-1:0]           b_base;
  logic [PORTS-1:0]             b_remaining;
  logic                         b_next;
  logic [COUNT_W-1:0]           running;
  logic [SLOT_W-1:0]            new_item;
  logic                         a_done;
  logic                         move;
  logic                         load_a;
  logic                         load_b;
  logic                         count_room;
  logic [1:0]                   count_level;

  assign new_item = {tally_item.mirror, tally_item.ends, tally_item.rid, offset, total, running};

  pre_gated_reg #(
    .WIDTH (SLOT_W)
  ) u_slot_a (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_a | move),
    .d       (move ? {b_mirror, b_ends, b_rid, b_offset, b_total, b_base} : new_item),
    .q       ({a_mirror, a_ends, a_rid, a_offset, a_total, a_base})
  );

  pre_gated_reg #(
    .WIDTH (SLOT_W)
  ) u_slot_b (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_b),
    .d       (new_item),
    .q       ({b_mirror, b_ends, b_rid, b_offset, b_total, b_base})
  );

  // packet records of the two slots
  logic [ORDER_PTR_W-1:0] retire_next_ptr;
  record_t                next_record;

  assign next_record = records[retire_next_ptr];

  // lowest remaining port of each lane, from slot a first
  logic [LANES-1:0]             lane_room;
  logic [LANES-1:0]             lane_push;
  logic [LANES-1:0]             lane_clear;
  logic [LANES-1:0]             lane_from_b;
  logic [LANES-1:0][2:0]        pick_rank;
  logic [LANES-1:0][PORT_W-1:0] pick_offset;
  logic [PORTS-1:0]             a_placed;
  logic [PORTS-1:0]             b_placed;
  logic [LANES-1:0][1:0]        lane_level;

  for (genvar l = 0; l < LANES; l++) begin : g_pick
    logic [RANKS-1:0]             a_ports;
    logic [RANKS-1:0]             b_ports;
    logic [RANKS-1:0]             ports;
    logic [RANKS-1:0]             pick;
    logic [RANKS-1:0][PORT_W-1:0] a_offsets;
    logic [RANKS-1:0][PORT_W-1:0] b_offsets;
    logic                         a_has;
    logic                         b_has;

    for (genvar r = 0; r < RANKS; r++) begin : g_rank
      assign a_ports[r] = a_remaining[LANES * r + l] & a_valid;
      assign b_ports[r] = b_remaining[LANES * r + l] & b_valid;
      assign a_offsets[r] = a_offset[LANES * r + l];
      assign b_offsets[r] = b_offset[LANES * r + l];
      assign a_placed[LANES * r + l] = pick[r] & lane_push[l] & ~lane_from_b[l];
      assign b_placed[LANES * r + l] = pick[r] & lane_push[l] & lane_from_b[l];
    end

    assign a_has = |a_ports;
    assign b_has = |b_ports;
    assign lane_from_b[l] = ~a_has;
    assign ports = a_has ? a_ports : b_ports;
    assign pick = lowest(ports);
    assign lane_room[l] = lane_level[l] != 2'(LANE_DEPTH);
    assign lane_push[l] = (a_has | b_has) & lane_room[l];
    assign lane_clear[l] = ~a_has | (~|(a_ports & ~pick) & lane_room[l]);
    assign pick_rank[l] = rank(pick);
    assign pick_offset[l] = select_offset(pick, a_has ? a_offsets : b_offsets);
  end

  assign a_done = a_valid & (&lane_clear) & (~a_ends | count_room);
  assign move = a_done & b_valid;
  assign tally_take = tally_valid & (~a_valid | ~b_valid | a_done);
  assign load_a = tally_take & (~a_valid | (a_done & ~b_valid));
  assign load_b = tally_take & ~load_a;
  assign retire = a_done & a_ends;

  always_ff @(posedge clk) begin
    if (load_a)
      a_remaining <= tally_mask;
    else if (move)
      a_remaining <= b_remaining & ~b_placed;
    else
      a_remaining <= a_remaining & ~a_placed;
    if (load_b)
      b_remaining <= tally_mask;
    else
      b_remaining <= b_remaining & ~b_placed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      running <= '0;
      retire_next_ptr <= ORDER_PTR_W'(1);
    end else begin
      a_valid <= load_a | move | (a_valid & ~a_done);
      b_valid <= load_b | (b_valid & ~move);
      if (tally_take)
        running <= tally_item.ends ? COUNT_W'(0) : running + COUNT_W'(total);
      if (retire)
        retire_next_ptr <= order_advance(retire_next_ptr);
    end
  end

  // b belongs to the packet after a's when the item ahead of it ends a packet
  always_ff @(posedge clk) begin
    if (load_b)
      b_next <= move ? b_ends : a_ends;
  end

  // replicas
  replica_t [LANES-1:0] lane_entry;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    record_t            packet;
    logic               mirror;
    logic [15:0]        rid;
    logic [COUNT_W-1:0] base;

    assign packet = (lane_from_b[l] & b_next) ? next_record : current;
    assign mirror = lane_from_b[l] ? b_mirror : a_mirror;
    assign rid = lane_from_b[l] ? b_rid : a_rid;
    assign base = lane_from_b[l] ? b_base : a_base;

    assign lane_entry[l].copy_index = base + COUNT_W'(pick_offset[l]);
    assign lane_entry[l].session = packet.session;
    assign lane_entry[l].mirror = mirror;
    assign lane_entry[l].group = packet.group;
    assign lane_entry[l].in_port = packet.in_port;
    assign lane_entry[l].meta = mirror ? packet.mirror_meta : packet.meta;
    assign lane_entry[l].rid = mirror ? packet.mirror_rid : rid;
    assign lane_entry[l].port_high = pick_rank[l];
    assign lane_entry[l].length = mirror ? packet.mirror_len : packet.length;
    assign lane_entry[l].handle = packet.handle;

    pre_fifo #(
      .WIDTH ($bits(replica_t)),
      .DEPTH (LANE_DEPTH)
    ) u_lane (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (lane_push[l]),
      .push_data  (lane_entry[l]),
      .pop        (lane_pop[l]),
      .head_valid (lane_valid[l]),
      .head_data  (lane_replica[l]),
      .count      (lane_level[l])
    );
  end

  // counts
  pre_fifo #(
    .WIDTH (32 + COUNT_W),
    .DEPTH (COUNT_DEPTH)
  ) u_count (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (retire),
    .push_data  ({current.handle, a_base + COUNT_W'(a_total)}),
    .pop        (count_pop),
    .head_valid (count_valid),
    .head_data  ({count_handle, count_copies}),
    .count      (count_level)
  );

  assign count_room = count_level != 2'(COUNT_DEPTH);

endmodule
