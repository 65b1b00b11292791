module pre_ingress
  import pre_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    allow,
  input  logic                    scan_en,

  input  logic                    ing0_valid,
  input  logic [95:0]             ing0_desc,
  output logic                    ing0_ready,
  input  logic                    ing1_valid,
  input  logic [95:0]             ing1_desc,
  output logic                    ing1_ready,

  input  logic                    traffic_enable,
  input  logic                    epoch,
  output logic [1:0]              accepted,

  output logic    [WALKERS-1:0]   start_valid,
  output packet_t [WALKERS-1:0]   start_packet,
  input  logic    [WALKERS-1:0]   start_ready,

  input  logic                    table_req_valid,
  input  logic                    table_req_we,
  input  logic [2:0]              table_req_sel,
  input  logic [7:0]              table_req_row,
  input  logic [63:0]             table_req_wdata,
  output logic                    table_done,
  output logic [63:0]             table_rdata,

  output logic [1:0]              group_errors,
  output logic [1:0]              session_misses,
  output logic [WALKERS-1:0]      walker_full
);

  // descriptor ports
  logic        ready;
  logic [1:0]  push;
  desc_t [1:0] port_desc;

  assign ing0_ready = ready & allow;
  assign ing1_ready = ready & allow;
  assign push[0] = ing0_valid & ing0_ready;
  assign push[1] = ing1_valid & ing1_ready;
  assign port_desc[0] = ing0_desc;
  assign port_desc[1] = ing1_desc;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
    end else begin
      accepted <= {push[0] & push[1], push[0] ^ push[1]};
    end
  end

  // arrival order
  logic [1:0]       take;
  logic [1:0]       head_valid;
  desc_t [1:0]      head_desc;
  logic [1:0]       head_epoch;
  logic [1:0][1:0]  head_walker;

  pre_arrival_queue u_arrival (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (traffic_enable),
    .ready       (ready),
    .push        (push),
    .push_desc   (port_desc),
    .push_epoch  (epoch),
    .pop         (take),
    .head_valid  (head_valid),
    .head_desc   (head_desc),
    .head_epoch  (head_epoch),
    .head_walker (head_walker)
  );

  // lookup choice
  logic [WALKERS-1:0] room;
  logic [WALKERS-1:0] table_group;
  logic               table_session;
  logic               first_mirror;
  logic               second_mirror;
  logic               first_ok;
  logic               second_ok;

  assign first_mirror = head_desc[0].mirror;
  assign second_mirror = head_desc[1].mirror;

  assign first_ok = head_valid[0]
                  & room[head_walker[0]]
                  & ~table_group[head_walker[0]]
                  & ~(first_mirror & table_session);

  assign second_ok = head_valid[1]
                   & (head_walker[1] != head_walker[0])
                   & room[head_walker[1]]
                   & ~table_group[head_walker[1]]
                   & ~(second_mirror & (first_mirror | table_session));

  assign take[0] = first_ok;
  assign take[1] = first_ok & second_ok;

  // group tables
  logic [WALKERS-1:0]       lookup_group;
  logic [WALKERS-1:0][63:0] group_rdata;

  for (genvar w = 0; w < WALKERS; w++) begin : g_group
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign lookup_group[w] = (take[0] & (head_walker[0] == 2'(w)))
                           | (take[1] & (head_walker[1] == 2'(w)));
    assign ce = table_group[w] | lookup_group[w];
    assign we = table_group[w] & table_req_we;

    always_comb begin
      if (table_group[w]) begin
        addr = table_req_row;
      end else if (head_walker[0] == 2'(w)) begin
        addr = head_desc[0].group[11:4];
      end else begin
        addr = head_desc[1].group[11:4];
      end
    end

    pre_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (table_req_wdata),
      .rdata   (group_rdata[w])
    );
  end

  // session table
  logic        lookup_session;
  logic        session_ce;
  logic        session_we;
  logic [4:0]  session_addr;
  logic [45:0] session_rdata;

  assign lookup_session = (take[0] & first_mirror) | (take[1] & second_mirror);
  assign session_ce = table_session | lookup_session;
  assign session_we = table_session & table_req_we;

  always_comb begin
    if (table_session) begin
      session_addr = table_req_row[4:0];
    end else if (first_mirror) begin
      session_addr = head_desc[0].session;
    end else begin
      session_addr = head_desc[1].session;
    end
  end

  pre_sram_32x46 u_session (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (session_ce),
    .we      (session_we),
    .addr    (session_addr),
    .wdata   (table_req_wdata[45:0]),
    .rdata   (session_rdata)
  );

  // register port access
  logic table_pending;
  logic readback_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_group <= '0;
      table_session <= 1'b0;
      table_pending <= 1'b0;
      table_done <= 1'b0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        table_group[w] <= table_req_valid & (table_req_sel == 3'(w));
      end
      table_session <= table_req_valid & (table_req_sel == 3'd4);
      table_pending <= |table_group | table_session;
      table_done <= table_pending;
    end
  end

  // the register core holds sel and we until it has seen table_done
  pre_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (table_pending & ~table_req_we),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (table_req_sel[2]) begin
      table_rdata <= {18'b0, session_rdata};
    end else begin
      table_rdata <= group_rdata[table_req_sel[1:0]];
    end
  end

  // lookup registers
  logic [1:0]      lookup_valid;
  desc_t [1:0]     lookup_desc;
  logic [1:0]      lookup_epoch;
  logic [1:0][1:0] lookup_walker;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= take;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       gated_clk;
    desc_t      desc;
    logic       epoch_bit;
    logic [1:0] walker;

    pre_clock_gate u_gate (
      .clk       (clk),
      .enable    (take[s]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      desc <= head_desc[s];
      epoch_bit <= head_epoch[s];
      walker <= head_walker[s];
    end

    assign lookup_desc[s] = desc;
    assign lookup_epoch[s] = epoch_bit;
    assign lookup_walker[s] = walker;
  end

  // session check, shared because at most one slot is mirrored
  session_t    session;
  logic        session_good;
  logic [13:0] mirrored_length;
  logic [13:0] mirror_len;

  assign session = session_rdata;
  assign session_good = session.valid & session_parity_ok(session);
  assign mirrored_length = lookup_desc[0].mirror ? lookup_desc[0].length : lookup_desc[1].length;
  assign mirror_len = (mirrored_length < session.trunc_len) ? mirrored_length : session.trunc_len;

  // packet records
  logic    [WALKERS-1:0] write;
  logic    [WALKERS-1:0] group_error;
  logic    [WALKERS-1:0] session_error;
  packet_t [WALKERS-1:0] packet_record;

  for (genvar w = 0; w < WALKERS; w++) begin : g_record
    logic         from_first;
    logic         from_second;
    desc_t        desc;
    group_entry_t entry;
    logic         entry_good;

    assign from_first = lookup_valid[0] & (lookup_walker[0] == 2'(w));
    assign from_second = lookup_valid[1] & (lookup_walker[1] == 2'(w));
    assign write[w] = from_first | from_second;
    assign desc = from_second ? lookup_desc[1] : lookup_desc[0];
    assign entry = group_rdata[w][{desc.group[3:2], 4'b0000} +: 16];
    assign entry_good = group_parity_ok(entry);
    assign group_error[w] = desc.group_valid & ~entry_good;
    assign session_error[w] = desc.mirror & ~session_good;

    always_comb begin
      packet_record[w].desc = desc;
      packet_record[w].head = entry.head;
      packet_record[w].head_valid = desc.group_valid & entry.valid & entry_good;
      packet_record[w].group_error = group_error[w];
      packet_record[w].mirror_copy = desc.mirror & session_good;
      packet_record[w].mirror_port = session.port;
      packet_record[w].mirror_len = mirror_len;
      packet_record[w].mirror_rid = session.rid;
      packet_record[w].mirror_meta = session.meta;
      packet_record[w].session_error = session_error[w];
      packet_record[w].epoch = from_second ? lookup_epoch[1] : lookup_epoch[0];
    end
  end

  // error events, at most two group errors and one session miss a cycle
  logic [1:0] error_count;

  always_comb begin
    error_count = '0;
    for (int w = 0; w < WALKERS; w++) begin
      error_count = error_count + {1'b0, write[w] & group_error[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_errors <= '0;
      session_misses <= '0;
    end else begin
      group_errors <= error_count;
      session_misses <= {1'b0, |(write & session_error)};
    end
  end

  assign walker_full = ~room;

  // walker queues
  for (genvar w = 0; w < WALKERS; w++) begin : g_queue
    pre_walk_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .reserve     (lookup_group[w]),
      .push        (write[w]),
      .push_packet (packet_record[w]),
      .pop         (start_ready[w]),
      .room        (room[w]),
      .valid       (start_valid[w]),
      .packet      (start_packet[w])
    );
  end

endmodule
