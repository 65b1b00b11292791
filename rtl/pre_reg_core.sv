module pre_reg_core
  import pre_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        core_ack,
  output logic [31:0]                 core_rdata,
  output logic                        request_seen,

  output logic                        bank_req_valid,
  output logic                        bank_req_we,
  output logic [PTR_W-1:0]            bank_req_ptr,
  output logic [63:0]                 bank_req_wdata,
  input  logic [QUADRANTS-1:0]        bank_ret_valid,
  input  logic [QUADRANTS-1:0][63:0]  bank_ret_data,

  output logic                        table_req_valid,
  output logic                        table_req_we,
  output logic [2:0]                  table_req_sel,
  output logic [7:0]                  table_req_row,
  output logic [63:0]                 table_req_wdata,
  input  logic                        table_done,
  input  logic [63:0]                 table_rdata,

  output logic                        traffic_enable,
  output logic                        epoch,
  input  logic [1:0]                  accepted,
  input  logic [WALKERS-1:0]          walk_end,
  input  logic [WALKERS-1:0]          walk_end_epoch,
  input  logic [WALKERS-1:0]          node_error,
  input  logic [WALKERS-1:0]          hop_limit,
  input  logic [1:0]                  group_errors,
  input  logic [1:0]                  session_misses
);

  // 70 packets at most are in flight with CONTEXTS = 12 (4 arriving,
  // 2 in lookup, 16 queued for the walkers, 48 walking)
  localparam int INFLIGHT_W = 7;

  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_DRAIN = 3'd2;
  localparam logic [2:0] REG_NODE_ERRORS = 3'd3;
  localparam logic [2:0] REG_HOP_LIMITS = 3'd4;
  localparam logic [2:0] REG_GROUP_ERRORS = 3'd5;
  localparam logic [2:0] REG_SESSION_MISSES = 3'd6;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT
  } state_t;

  state_t state;
  logic   request;

  pre_sync u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (request)
  );

  assign request_seen = request;

  // transfer held from the configuration side
  logic        start;
  logic        transfer_clk;
  logic        transfer_we;
  logic        transfer_word;
  logic [11:0] transfer_index;
  logic [31:0] transfer_wdata;
  logic        transfer_node;
  logic        transfer_table;
  logic        transfer_session;
  logic        transfer_register;
  logic [2:0]  transfer_register_index;

  assign start = (state == STATE_IDLE) & ~core_ack & request;

  pre_clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_we <= cfg_we;
    transfer_word <= cfg_addr[0];
    transfer_index <= cfg_addr[12:1];
    transfer_wdata <= cfg_wdata;
    transfer_node <= cfg_addr[15:13] == 3'b000;
    transfer_table <= (cfg_addr[15:11] == 5'b00100) | (cfg_addr[15:6] == 10'b0010100000);
    transfer_session <= cfg_addr[15:6] == 10'b0010100000;
    transfer_register <= cfg_addr[15:3] == 13'b0011000000000;
    transfer_register_index <= cfg_addr[2:0];
  end

  // a low word only goes to the staging register
  logic memory;
  logic access;
  logic stage_low;
  logic finish;

  assign memory = transfer_node | transfer_table;
  assign access = memory & (~transfer_we | transfer_word);
  assign stage_low = memory & transfer_we & ~transfer_word;

  assign finish = ((state == STATE_ISSUE) & ~access)
                | ((state == STATE_WAIT) & transfer_node & |bank_ret_valid)
                | ((state == STATE_WAIT) & ~transfer_node & table_done);

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      core_ack <= 1'b0;
      bank_req_valid <= 1'b0;
      table_req_valid <= 1'b0;
    end else begin
      bank_req_valid <= (state == STATE_ISSUE) & access & transfer_node;
      table_req_valid <= (state == STATE_ISSUE) & access & transfer_table;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ISSUE;
          end else if (~request) begin
            core_ack <= 1'b0;
          end
        end
        STATE_ISSUE: begin
          if (access) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
            core_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // access fields held until the next transfer
  logic        staging_clk;
  logic [31:0] staging;

  pre_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    ((state == STATE_ISSUE) & stage_low & ~reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= transfer_wdata;
  end

  assign bank_req_we = transfer_we;
  assign bank_req_ptr = transfer_index;
  assign bank_req_wdata = {transfer_wdata, staging};
  assign table_req_we = transfer_we;
  assign table_req_sel = {transfer_session, transfer_index[9:8]};
  assign table_req_row = transfer_index[7:0];
  assign table_req_wdata = {transfer_wdata, staging};

  // status counters
  logic [WALKERS-1:0] node_error_seen;
  logic [WALKERS-1:0] hop_limit_seen;
  logic [WALKERS-1:0] walk_end_seen;
  logic [WALKERS-1:0] walk_end_epoch_seen;
  logic [2:0]         node_error_events;
  logic [2:0]         hop_limit_events;
  logic [15:0]        node_errors_count;
  logic [15:0]        hop_limits_count;
  logic [15:0]        group_errors_count;
  logic [15:0]        session_misses_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      node_error_seen <= '0;
      hop_limit_seen <= '0;
      walk_end_seen <= '0;
      walk_end_epoch_seen <= '0;
    end else begin
      node_error_seen <= node_error;
      hop_limit_seen <= hop_limit;
      walk_end_seen <= walk_end;
      walk_end_epoch_seen <= walk_end_epoch;
    end
  end

  always_comb begin
    node_error_events = '0;
    hop_limit_events = '0;
    for (int w = 0; w < WALKERS; w++) begin
      node_error_events = node_error_events + {2'b00, node_error_seen[w]};
      hop_limit_events = hop_limit_events + {2'b00, hop_limit_seen[w]};
    end
  end

  pre_event_counter u_node_errors (
    .clk    (clk),
    .reset  (reset),
    .events (node_error_events),
    .count  (node_errors_count)
  );

  pre_event_counter u_hop_limits (
    .clk    (clk),
    .reset  (reset),
    .events (hop_limit_events),
    .count  (hop_limits_count)
  );

  pre_event_counter u_group_errors (
    .clk    (clk),
    .reset  (reset),
    .events ({1'b0, group_errors}),
    .count  (group_errors_count)
  );

  pre_event_counter u_session_misses (
    .clk    (clk),
    .reset  (reset),
    .events ({1'b0, session_misses}),
    .count  (session_misses_count)
  );

  // drain epochs
  logic                  accepted_epoch;
  logic [1:0][INFLIGHT_W-1:0] inflight;
  logic [1:0][2:0]       ended;
  logic                  marked_idle;
  logic                  drain_write;
  logic                  drain_pending;
  logic                  flip;
  logic                  drain_busy;

  always_comb begin
    ended = '0;
    for (int x = 0; x < 2; x++) begin
      for (int w = 0; w < WALKERS; w++) begin
        ended[x] = ended[x] + {2'b00, walk_end_seen[w] & (walk_end_epoch_seen[w] == 1'(x))};
      end
    end
  end

  // accepted is a cycle late, so it counts under the epoch of the cycle before
  assign marked_idle = (inflight[~epoch] == '0) & ~((accepted != 2'b00) & (accepted_epoch != epoch));
  assign drain_write = (state == STATE_ISSUE) & transfer_register & transfer_we & (transfer_register_index == REG_DRAIN);
  assign flip = (drain_write | drain_pending) & marked_idle;
  assign drain_busy = ~marked_idle | drain_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      accepted_epoch <= 1'b0;
      drain_pending <= 1'b0;
      inflight <= '0;
    end else begin
      epoch <= epoch ^ flip;
      accepted_epoch <= epoch;
      drain_pending <= (drain_write | drain_pending) & ~marked_idle;
      for (int x = 0; x < 2; x++) begin
        inflight[x] <= inflight[x]
                     + ((accepted_epoch == 1'(x)) ? INFLIGHT_W'(accepted) : '0)
                     - INFLIGHT_W'(ended[x]);
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      traffic_enable <= 1'b0;
    end else if ((state == STATE_ISSUE) & transfer_register & transfer_we & (transfer_register_index == REG_CONTROL)) begin
      traffic_enable <= transfer_wdata[0];
    end
  end

  // read data
  logic [31:0] register_data;
  logic [63:0] bank_data;
  logic [63:0] entry_data;
  logic [31:0] read_data;
  logic        read_clk;

  always_comb begin
    register_data = '0;
    case (transfer_register_index)
      REG_CONTROL: register_data[0] = traffic_enable;
      REG_STATUS: register_data[1] = drain_busy;
      REG_NODE_ERRORS: register_data[15:0] = node_errors_count;
      REG_HOP_LIMITS: register_data[15:0] = hop_limits_count;
      REG_GROUP_ERRORS: register_data[15:0] = group_errors_count;
      REG_SESSION_MISSES: register_data[15:0] = session_misses_count;
      default: register_data = '0;
    endcase
  end

  // a quadrant drives zero when it has no return
  always_comb begin
    bank_data = '0;
    for (int q = 0; q < QUADRANTS; q++) begin
      bank_data = bank_data | bank_ret_data[q];
    end
  end

  assign entry_data = transfer_node ? bank_data : table_rdata;

  always_comb begin
    if (transfer_we) begin
      read_data = '0;
    end else if (memory) begin
      read_data = transfer_word ? entry_data[63:32] : entry_data[31:0];
    end else if (transfer_register) begin
      read_data = register_data;
    end else begin
      read_data = '0;
    end
  end

  pre_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (finish & ~reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_data;
  end

endmodule
