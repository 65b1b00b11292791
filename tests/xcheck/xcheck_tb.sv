`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CORE_HIGH = 471;
  localparam int CORE_LOW = 472;
  localparam int CFG_HALF = 2500;
  localparam int CFG_START = 1300;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int QUIET_EDGES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int DRAIN_CYCLES = 300;
  localparam int TRANSFER_LIMIT = 40;
  localparam int READY_LIMIT = 200;

  localparam logic [15:0] CONTROL = 16'h3000;
  localparam logic [15:0] STATUS = 16'h3001;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #CORE_LOW clk = 1'b1;
    #CORE_HIGH clk = 1'b0;
  end

  initial begin
    #CFG_START;
    forever begin
      cfg_clk = 1'b1;
      #CFG_HALF cfg_clk = 1'b0;
      #CFG_HALF;
    end
  end

  // stimulus, unknown wherever the interface ignores it
  logic         rst_n;
  logic         cfg_rst_n;
  logic         ing0_valid = 1'b0;
  logic [95:0]  ing0_desc = 'x;
  logic         ing1_valid = 1'b0;
  logic [95:0]  ing1_desc = 'x;
  logic [3:0]   slot_credit = 4'b1111;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          ing0_ready;
  wire          ing1_ready;
  wire [3:0]    slot_valid;
  wire [127:0]  slot0_data;
  wire [127:0]  slot1_data;
  wire [127:0]  slot2_data;
  wire [127:0]  slot3_data;
  wire [1:0]    cnt_valid;
  wire [31:0]   cnt0_handle;
  wire [15:0]   cnt0_copies;
  wire [31:0]   cnt1_handle;
  wire [15:0]   cnt1_copies;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  wigton_pre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ing0_valid   (ing0_valid),
    .ing0_desc    (ing0_desc),
    .ing0_ready   (ing0_ready),
    .ing1_valid   (ing1_valid),
    .ing1_desc    (ing1_desc),
    .ing1_ready   (ing1_ready),
    .slot0_valid  (slot_valid[0]),
    .slot0_data   (slot0_data),
    .slot0_credit (slot_credit[0]),
    .slot1_valid  (slot_valid[1]),
    .slot1_data   (slot1_data),
    .slot1_credit (slot_credit[1]),
    .slot2_valid  (slot_valid[2]),
    .slot2_data   (slot2_data),
    .slot2_credit (slot_credit[2]),
    .slot3_valid  (slot_valid[3]),
    .slot3_data   (slot3_data),
    .slot3_credit (slot_credit[3]),
    .cnt0_valid   (cnt_valid[0]),
    .cnt0_handle  (cnt0_handle),
    .cnt0_copies  (cnt0_copies),
    .cnt1_valid   (cnt_valid[1]),
    .cnt1_handle  (cnt1_handle),
    .cnt1_copies  (cnt1_copies),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // error reporting
  // A fault at the ports repeats every cycle, so each kind of error is
  // printed once for each signal and counted every time.
  int    errors = 0;
  string reported[$];

  function automatic void fail(input string message);
    errors++;
    $display("xcheck: error at %0t ps: %s", $time, message);
  endfunction

  function automatic void fail_once(input string key, input string message);
    errors++;
    foreach (reported[i])
      if (reported[i] == key)
        return;
    reported.push_back(key);
    $display("xcheck: error at %0t ps: %s", $time, message);
  endfunction

  function automatic void known(input string name, input logic [127:0] value);
    if ($isunknown(value))
      fail_once({name, " unknown"}, $sformatf("%s is unknown (%h)", name, value));
  endfunction

  function automatic void quiet(input string name, input logic value);
    if (value !== 1'b0)
      fail_once({name, " not 0"}, $sformatf("%s is %b, expected 0", name, value));
  endfunction

  // core outputs, sampled mid-cycle
  logic core_in_reset = 1'b0;
  logic core_armed = 1'b0;
  logic traffic_enabled = 1'b0;
  int   core_samples = 0;
  int   replicas = 0;
  int   counts = 0;
  logic [31:0] count_handle;
  logic [15:0] count_copies;
  int          count_port;

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      known("ing0_ready", ing0_ready);
      known("ing1_ready", ing1_ready);
      known("slot_valid", slot_valid);
      known("cnt_valid", cnt_valid);
      known("scan_out", scan_out);

      if (slot_valid[0] === 1'b1)
        known("slot0_data", slot0_data);
      if (slot_valid[1] === 1'b1)
        known("slot1_data", slot1_data);
      if (slot_valid[2] === 1'b1)
        known("slot2_data", slot2_data);
      if (slot_valid[3] === 1'b1)
        known("slot3_data", slot3_data);
      if (cnt_valid[0] === 1'b1) begin
        known("cnt0_handle", cnt0_handle);
        known("cnt0_copies", cnt0_copies);
      end
      if (cnt_valid[1] === 1'b1) begin
        known("cnt1_handle", cnt1_handle);
        known("cnt1_copies", cnt1_copies);
      end

      if (!traffic_enabled) begin
        quiet("ing0_ready", ing0_ready);
        quiet("ing1_ready", ing1_ready);
      end
      if (core_in_reset) begin
        for (int n = 0; n < 4; n++)
          quiet($sformatf("slot%0d_valid", n), slot_valid[n]);
        quiet("cnt0_valid", cnt_valid[0]);
        quiet("cnt1_valid", cnt_valid[1]);
      end

      for (int n = 0; n < 4; n++)
        if (slot_valid[n] === 1'b1)
          replicas++;
      if (cnt_valid[0] === 1'b1) begin
        counts++;
        count_port = 0;
        count_handle = cnt0_handle;
        count_copies = cnt0_copies;
      end
      if (cnt_valid[1] === 1'b1) begin
        counts++;
        count_port = 1;
        count_handle = cnt1_handle;
        count_copies = cnt1_copies;
      end
    end
  end

  // unit handshakes
  // An unknown valid inside the block can be hidden from the ports, because an
  // if statement treats an unknown condition as false. The valid and ready
  // nets between the units are therefore held to the same rule once both
  // resets have ended.
  logic units_armed = 1'b0;

  always @(negedge clk) begin
    if (units_armed) begin
      known("core reset", dut.core_reset);
      known("start_valid", dut.start_valid);
      known("start_ready", dut.start_ready);
      known("order_valid", dut.order_valid);
      known("order_room", dut.order_room);
      known("e0_valid", dut.e0_valid);
      known("e1_valid", dut.e1_valid);
      known("e5_valid", dut.e5_valid);
      known("e6_valid", dut.e6_valid);
      known("entry_valid", dut.entry_valid);
      known("node_free", dut.node_free);
      known("lane_valid", dut.lane_valid);
      known("lane_pop", dut.lane_pop);
      known("count_valid", dut.count_valid);
      known("count_pop", dut.count_pop);
      known("walk_end", dut.walk_end);
      known("accepted", dut.accepted);
      known("traffic_enable", dut.traffic_enable);
      known("bank_req_valid", dut.bank_req_valid);
      known("bank_ret_valid", dut.bank_ret_valid);
      known("table_req_valid", dut.table_req_valid);
      known("table_done", dut.table_done);
      known("core_ack", dut.core_ack);
      known("node_error", dut.node_error);
      known("hop_limit", dut.hop_limit);
      known("group_errors", dut.group_errors);
      known("session_misses", dut.session_misses);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    always @(negedge clk) begin
      if (units_armed) begin
        known($sformatf("quadrant %0d e2_valid", q), dut.g_quad[q].e2_valid);
        known($sformatf("quadrant %0d e2_reg_valid", q), dut.g_quad[q].e2_reg_valid);
        known($sformatf("quadrant %0d e4_tag", q), dut.g_quad[q].e4_tag);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (units_armed) begin
      known("configuration reset", dut.cfg_reset);
      known("cfg_req", dut.cfg_req);
    end
  end

  // register port outputs
  logic cfg_in_reset = 1'b0;
  logic cfg_armed = 1'b0;
  int   cfg_samples = 0;

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_samples++;
      known("reg_ack", reg_ack);
      known("reg_rdata", reg_rdata);
      if (cfg_in_reset) begin
        quiet("reg_ack", reg_ack);
      end
    end
  end

  // resets at their minimum lengths
  localparam int CORE_RESET_PS = CORE_RESET_CYCLES * (CORE_HIGH + CORE_LOW);
  localparam int CFG_RESET_PS = CFG_RESET_CYCLES * 2 * CFG_HALF;

  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge clk) begin
    if (core_in_reset) begin
      core_reset_edges++;
      if (core_reset_edges == QUIET_EDGES)
        core_armed = 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_in_reset) begin
      cfg_reset_edges++;
      if (cfg_reset_edges == QUIET_EDGES)
        cfg_armed = 1'b1;
    end
  end

  task automatic core_reset;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    #1;
    quiet("ing0_ready at the reset edge", ing0_ready);
    quiet("ing1_ready at the reset edge", ing1_ready);
    #(CORE_RESET_PS - 1);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic cfg_reset;
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    #CFG_RESET_PS;
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
  endtask

  // four-phase register transfer, driven between cfg_clk edges
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int cycles;

    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < TRANSFER_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
      $fatal(1, "xcheck: register port stuck");
    end
    read_data = reg_rdata;

    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < TRANSFER_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge for address %h stays high", address));
      $fatal(1, "xcheck: register port stuck");
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic write_entry(input logic [15:0] address, input logic [63:0] data);
    write_word({address[15:1], 1'b0}, data[31:0]);
    write_word({address[15:1], 1'b1}, data[63:32]);
  endtask

  // table entries with their parity
  function automatic logic [63:0] node(input logic [11:0] next, input logic last,
                                       input logic [15:0] rid, input logic [31:0] ports);
    logic [63:0] bits;
    bits = {2'b00, 1'b0, ports, rid, last, next};
    bits[62] = ^bits[30:0];
    bits[63] = ^bits[61:31];
    return bits;
  endfunction

  function automatic logic [15:0] group_entry(input logic [11:0] head);
    logic [15:0] bits;
    bits = {2'b00, 1'b0, 1'b1, head};
    bits[14] = ^bits[6:0];
    bits[15] = ^bits[13:7];
    return bits;
  endfunction

  function automatic logic [45:0] session_entry(input logic [4:0] port,
                                                input logic [13:0] trunc_len,
                                                input logic [15:0] rid, input logic [8:0] meta);
    logic [45:0] bits;
    bits = {1'b0, meta, rid, trunc_len, port, 1'b1};
    bits[45] = ^bits[44:0];
    return bits;
  endfunction

  // one mirrored packet of group 0x002 (walker 2, count port 1), two nodes:
  // a mirror copy, four node copies after pruning port 5, and three more
  localparam logic [11:0] GROUP = 12'h002;
  localparam logic [11:0] FIRST = 12'h025;
  localparam logic [11:0] SECOND = 12'h036;
  localparam logic [4:0]  SESSION = 5'd3;
  localparam logic [4:0]  IN_PORT = 5'd5;
  localparam logic [31:0] HANDLE = 32'h5a17_c0de;
  localparam int          COPIES = 8;

  logic [63:0] first_node;
  logic [63:0] second_node;
  logic [45:0] mirror_entry;
  logic [95:0] packet;

  initial begin
    first_node = node(SECOND, 1'b0, 16'h0101, (32'd1 << 1) | (32'd1 << 5) | (32'd1 << 6)
                      | (32'd1 << 11) | (32'd1 << 16));
    second_node = node(12'h000, 1'b1, 16'h0202, (32'd1 << 2) | (32'd1 << 7) | (32'd1 << 31));
    mirror_entry = session_entry(5'd12, 14'd64, 16'h0303, 9'h055);
    packet = {9'h1a5, 1'b1, SESSION, 1'b0, 16'h0000, 1'b1, GROUP, IN_PORT, 14'd300, HANDLE};
  end

  // sequence
  logic [31:0] word;
  logic [15:0] group_address;

  initial begin
    #90;
    if (!$isunknown(slot_valid) || !$isunknown(reg_ack)
        || !$isunknown(dut.g_bank[0].u_bank.u_sram.u_macro.mem[0]))
      fail("flip-flops or SRAMs start known, so the check proves nothing");
    #10;
    fork
      core_reset;
      cfg_reset;
    join

    $display("xcheck: resets released at %0t ps", $time);
    units_armed = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    read_word(STATUS, word);
    if (word[0] !== 1'b1)
      fail($sformatf("STATUS reads %h, core reset not seen", word));
    write_word(STATUS, 32'h1);

    write_entry(16'h2800 | (16'(SESSION) << 1), {18'b0, mirror_entry});
    group_address = 16'h2000 | (16'(GROUP[1:0] ^ GROUP[3:2] ^ GROUP[5:4] ^ GROUP[7:6] ^ GROUP[9:8]
                    ^ GROUP[11:10]) << 9) | (16'(GROUP[11:4]) << 1);
    write_entry(group_address, 64'(group_entry(FIRST)) << (16 * GROUP[3:2]));
    write_entry(16'(FIRST) << 1, first_node);
    write_entry(16'(SECOND) << 1, second_node);

    read_word((16'(FIRST) << 1) | 16'd1, word);
    if (word !== first_node[63:32])
      fail($sformatf("node %h high word reads %h, wrote %h", FIRST, word, first_node[63:32]));
    read_word(16'(SECOND) << 1, word);
    if (word !== second_node[31:0])
      fail($sformatf("node %h low word reads %h, wrote %h", SECOND, word, second_node[31:0]));

    traffic_enabled = 1'b1;
    write_word(CONTROL, 32'h1);
    $display("xcheck: tables written, traffic enabled at %0t ps", $time);

    @(negedge clk);
    ing0_valid = 1'b1;
    ing0_desc = packet;
    for (int cycles = 0; ing0_ready !== 1'b1; cycles++) begin
      if (cycles == READY_LIMIT)
        $fatal(1, "xcheck: ing0_ready never rose");
      @(negedge clk);
    end
    @(negedge clk);
    ing0_valid = 1'b0;
    ing0_desc = 'x;

    repeat (DRAIN_CYCLES) @(posedge clk);

    if (counts != 1)
      fail($sformatf("%0d counts seen, expected 1", counts));
    else if (count_port != 1 || count_handle !== HANDLE || count_copies !== 16'(COPIES))
      fail($sformatf("count on port %0d, handle %h, copies %0d, expected port 1, %h, %0d",
                     count_port, count_handle, count_copies, HANDLE, COPIES));
    if (replicas != COPIES)
      fail($sformatf("%0d replicas seen, expected %0d", replicas, COPIES));

    $display("xcheck: %0d core samples, %0d configuration samples, %0d replicas, %0d counts",
             core_samples, cfg_samples, replicas, counts);
    if (errors != 0)
      $fatal(1, "xcheck: FAIL, %0d errors", errors);
    $display("xcheck: PASS");
    $finish;
  end

  // a hang fails
  initial begin
    #3_000_000;
    $fatal(1, "xcheck: time-out");
  end

endmodule
