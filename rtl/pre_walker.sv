module pre_walker
  import pre_pkg::*;
#(
  parameter int CONTEXTS = 8,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         start_valid,
  input  packet_t                      start_packet,
  output logic                         start_ready,

  output logic                         order_valid,
  output packet_t                      order_packet,
  output logic [CTX_W-1:0]             order_ctx,
  input  logic                         order_room,

  output logic                         e0_valid,
  output logic [3:0]                   e0_bank,
  output logic [ROW_W-1:0]             e0_row,
  input  logic                         e6_valid,
  input  logic [63:0]                  e6_data,

  output logic                         entry_valid,
  output logic [CTX_W-1:0]             entry_ctx,
  output node_entry_t                  entry,
  input  logic [CONTEXTS-1:0][NODE_FREE_W-1:0] node_free,

  output logic                         walk_end,
  output logic                         walk_end_epoch,
  output logic                         node_error,
  output logic                         hop_limit
);

  // node fields below the parity bits
  typedef struct packed {
    logic        prune_off;
    logic [31:0] ports;
    logic [15:0] rid;
    logic        last;
    logic [11:0] next;
  } node_body_t;

  localparam int PAIRS = CONTEXTS * (CONTEXTS - 1) / 2;

  // bit of the wait order for contexts first < second
  function automatic int pair_index(input int first, input int second);
    pair_index = first * CONTEXTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // context state
  logic [CONTEXTS-1:0]              busy;
  logic [CONTEXTS-1:0]              waiting;
  logic [PAIRS-1:0]                 first_older;
  logic [CONTEXTS-1:0][PTR_W-1:0]   pointer;
  logic [CONTEXTS-1:0][HOP_W-1:0]   number;
  logic [CONTEXTS-1:0]              epoch;

  // reads in flight
  logic [CTX_W-1:0]       e0_ctx;
  logic [7:1]             flight_valid;
  logic [7:1][CTX_W-1:0]  flight_ctx;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[6:1], e0_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_ctx <= {flight_ctx[6:1], e0_ctx};
  end

  // node register
  // parity, the hop limit and the context are decoded on the way into the node register,
  // so that the eighth cycle holds only the launch decision
  logic                e7_valid;
  node_body_t          e7_node;
  logic                e7_good;
  logic                e7_final;
  logic [CONTEXTS-1:0] e7_here;

  always_ff @(posedge clk) begin
    if (reset) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= e6_valid;
    end
  end

  // the hop count of a context in flight holds still until its return
  logic [CONTEXTS-1:0] at_limit;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      at_limit[c] = number[c] == HOP_W'(MAX_HOPS);
    end
  end

  always_ff @(posedge clk) begin
    e7_final <= at_limit[flight_ctx[6]];
    for (int c = 0; c < CONTEXTS; c++) begin
      e7_here[c] <= flight_ctx[6] == CTX_W'(c);
    end
  end

  logic node_clk;

  pre_clock_gate u_node_gate (
    .clk       (clk),
    .enable    (e6_valid),
    .scan_en   (scan_en),
    .gated_clk (node_clk)
  );

  always_ff @(posedge node_clk) begin
    e7_node <= e6_data[$bits(node_body_t)-1:0];
    e7_good <= node_parity_ok(e6_data);
  end

  // returned node or refusal
  logic [CTX_W-1:0] return_ctx;
  logic             returned;
  logic             refused;
  logic [NODE_FREE_W-1:0] return_free;
  logic [PTR_W-1:0] held_pointer;
  logic [HOP_W-1:0] return_number;
  logic             return_epoch;
  logic             walk_done;
  logic             advance;
  logic             return_room;
  logic             return_launch;
  logic             return_pause;

  assign return_ctx = flight_ctx[7];
  assign returned = e7_valid;
  assign refused = flight_valid[7] & ~e7_valid;

  always_comb begin
    return_free = '0;
    held_pointer = '0;
    return_number = '0;
    return_epoch = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      return_free = return_free | (e7_here[c] ? node_free[c] : '0);
      held_pointer = held_pointer | (e7_here[c] ? pointer[c] : '0);
      return_number = return_number | (e7_here[c] ? number[c] : '0);
      return_epoch = return_epoch | (e7_here[c] & epoch[c]);
    end
  end

  assign walk_done = returned & (~e7_good | e7_node.last | e7_final);
  assign advance = returned & e7_good & ~e7_node.last & ~e7_final;
  assign return_room = return_free > NODE_FREE_W'(returned);
  assign return_launch = (refused | advance) & return_room;
  assign return_pause = (refused | advance) & ~return_room;

  // paused contexts with room, oldest first
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] wait_pick;
  logic                wait_any;
  logic                wait_launch;
  logic [CTX_W-1:0]    wait_ctx;
  logic [PTR_W-1:0]    wait_pointer;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ready[c] = waiting[c] & (node_free[c] != '0);
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      wait_pick[i] = ready[i];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j < i && ready[j] && first_older[pair_index(j, i)]) begin
          wait_pick[i] = 1'b0;
        end
        if (j > i && ready[j] && !first_older[pair_index(i, j)]) begin
          wait_pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    wait_ctx = '0;
    wait_pointer = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      wait_ctx = wait_ctx | (wait_pick[c] ? CTX_W'(c) : '0);
      wait_pointer = wait_pointer | (wait_pick[c] ? pointer[c] : '0);
    end
  end

  assign wait_any = |ready;
  assign wait_launch = ~return_launch & wait_any;

  // packet start
  logic [CONTEXTS-1:0] idle;
  logic                idle_any;
  logic [CTX_W-1:0]    idle_ctx;
  logic                reuse;
  logic                walk_packet;
  logic                start_walk;
  logic                start_skip;
  logic [CTX_W-1:0]    start_ctx;

  logic [CONTEXTS-1:0] empty;
  logic                empty_any;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      idle[c] = ~busy[c] & (node_free[c] != '0);
      empty[c] = ~busy[c] & (node_free[c] == NODE_FREE_W'(NODE_DEPTH));
    end
  end

  assign empty_any = |empty;

  // a free context with an empty node queue first, so that a new walk does
  // not wait behind nodes of an older packet
  always_comb begin
    idle_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (empty_any ? empty[c] : idle[c]) begin
        idle_ctx = CTX_W'(c);
      end
    end
  end

  assign idle_any = |idle;

  // a context freed now needs one entry for its last node and one for the new walk
  assign reuse = walk_done & (return_free >= NODE_FREE_W'(2));

  assign walk_packet = start_packet.head_valid & ~start_packet.group_error;
  assign start_walk = start_valid & order_room & walk_packet & ~return_launch & ~wait_any & (idle_any | reuse);
  assign start_skip = start_valid & order_room & ~walk_packet & ~returned & idle_any;
  assign start_ctx = idle_any ? idle_ctx : return_ctx;

  assign start_ready = start_walk | start_skip;
  assign order_valid = start_ready;
  assign order_packet = start_packet;
  assign order_ctx = start_ctx;

  // node queue write
  assign entry_valid = returned | start_skip;
  assign entry_ctx = returned ? return_ctx : idle_ctx;
  assign entry.ports = e7_node.ports;
  assign entry.rid = e7_node.rid;
  assign entry.prune_off = e7_node.prune_off;
  assign entry.has_node = returned & e7_good;
  assign entry.ends_walk = ~returned | ~e7_good | e7_node.last | e7_final;
  assign entry.parity_error = returned & ~e7_good;
  assign entry.hop_limit = returned & e7_good & e7_final & ~e7_node.last;

  // next request
  logic             launch;
  logic [CTX_W-1:0] launch_ctx;
  logic [PTR_W-1:0] return_pointer;
  logic [PTR_W-1:0] other_pointer;
  logic [PTR_W-1:0] launch_pointer;

  assign launch = return_launch | wait_launch | start_walk;
  assign return_pointer = returned ? e7_node.next : held_pointer;
  assign other_pointer = wait_any ? wait_pointer : start_packet.head;
  assign launch_pointer = return_launch ? return_pointer : other_pointer;
  assign launch_ctx = return_launch ? return_ctx : (wait_any ? wait_ctx : start_ctx);

  always_ff @(posedge clk) begin
    if (reset) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= launch;
    end
  end

  logic request_clk;

  pre_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    e0_ctx <= launch_ctx;
    e0_bank <= launch_pointer[3:0];
    e0_row <= launch_pointer[PTR_W-1:4];
  end

  // context updates
  logic [CONTEXTS-1:0] start_here;
  logic [CONTEXTS-1:0] enter_wait;
  logic [CONTEXTS-1:0] leave_wait;
  logic [HOP_W-1:0]    next_number;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      start_here[c] = start_walk & (start_ctx == CTX_W'(c));
      enter_wait[c] = return_pause & e7_here[c];
      leave_wait[c] = wait_launch & wait_pick[c];
    end
  end

  assign next_number = return_number + HOP_W'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      waiting <= '0;
    end else begin
      busy <= start_here | (busy & ~(e7_here & {CONTEXTS{walk_done}}));
      waiting <= enter_wait | (waiting & ~leave_wait);
    end
  end

  // a context entering the wait is younger than every other
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_wait_row
    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_wait_pair
      logic first;

      always_ff @(posedge clk) begin
        if (reset) begin
          first <= 1'b0;
        end else if (enter_wait[j]) begin
          first <= 1'b1;
        end else if (enter_wait[i]) begin
          first <= 1'b0;
        end
      end

      assign first_older[pair_index(i, j)] = first;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic context_clk;

    pre_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (start_here[c] | (advance & e7_here[c])),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    logic [PTR_W-1:0] context_pointer;
    logic [HOP_W-1:0] context_number;
    logic             context_epoch;

    always_ff @(posedge context_clk) begin
      if (start_here[c]) begin
        context_pointer <= start_packet.head;
        context_number <= HOP_W'(1);
        context_epoch <= start_packet.epoch;
      end else begin
        context_pointer <= e7_node.next;
        context_number <= next_number;
      end
    end

    assign pointer[c] = context_pointer;
    assign number[c] = context_number;
    assign epoch[c] = context_epoch;
  end

  // status and drain events
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_end <= 1'b0;
      node_error <= 1'b0;
      hop_limit <= 1'b0;
    end else begin
      walk_end <= walk_done | start_skip;
      node_error <= returned & ~e7_good;
      hop_limit <= entry.hop_limit;
    end
  end

  always_ff @(posedge clk) begin
    walk_end_epoch <= returned ? return_epoch : start_packet.epoch;
  end

endmodule
