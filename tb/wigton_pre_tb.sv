`timescale 1ns/1ps

module wigton_pre_tb;

  import pre_model::*;
  import pre_scoreboard::*;

  localparam int OFF = 0;
  localparam int ON = 1;
  localparam int UNKNOWN = 2;

  localparam int CREDIT_HIGH = 0;
  localparam int CREDIT_LOW = 1;
  localparam int CREDIT_RANDOM = 2;

  // ports
  logic         clk;
  logic         rst_n;
  logic         ing0_valid;
  logic [95:0]  ing0_desc;
  logic         ing0_ready;
  logic         ing1_valid;
  logic [95:0]  ing1_desc;
  logic         ing1_ready;
  logic         slot0_valid;
  logic [127:0] slot0_data;
  logic         slot0_credit;
  logic         slot1_valid;
  logic [127:0] slot1_data;
  logic         slot1_credit;
  logic         slot2_valid;
  logic [127:0] slot2_data;
  logic         slot2_credit;
  logic         slot3_valid;
  logic [127:0] slot3_data;
  logic         slot3_credit;
  logic         cnt0_valid;
  logic [31:0]  cnt0_handle;
  logic [15:0]  cnt0_copies;
  logic         cnt1_valid;
  logic [31:0]  cnt1_handle;
  logic [15:0]  cnt1_copies;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  wigton_pre dut (.*);

  wire [3:0] slot_valid = {slot3_valid, slot2_valid, slot1_valid, slot0_valid};
  wire [127:0] slot_data[4];
  assign slot_data[0] = slot0_data;
  assign slot_data[1] = slot1_data;
  assign slot_data[2] = slot2_data;
  assign slot_data[3] = slot3_data;
  wire [3:0] slot_credit = {slot3_credit, slot2_credit, slot1_credit, slot0_credit};

  // run settings
  string test;
  real period_ns;
  real drive_ns;
  real cfg_half_ns;
  real cfg_drive_ns;
  longint max_cycles;

  scoreboard sb;

  // core side state
  longint cycle;
  int core_low_edges;
  realtime core_fall_ns;
  bit core_judging;
  bit ready_while_off;
  int enable_state;
  bit accepted_now[2];
  bit credit_before[4];
  bit credit_before2[4];
  int low_transfers[4];
  int max_overrun;
  longint lane_total[4];
  longint accepted_total;
  longint counts_total;

  // descriptor senders
  desc_t send_queue[2][$];
  bit port_valid[2];
  desc_t port_desc[2];
  int gap_percent[2];
  int withdraw_percent;
  bit pair_mode;
  int same_cycle_pairs;

  // traffic generator
  bit generate_on[2];
  bit [11:0] port_groups[2][$];
  int mirror_percent;
  int excl_percent;
  int no_walk_percent;
  int sessions_in_use[$];
  bit [15:0] rids_in_use[$];
  int walker_limit;
  bit balanced;
  int walker_outstanding[4];
  bit [31:0] handle_base;
  longint handles_made;

  // credit drivers
  int credit_mode[4];
  int credit_run[4];
  bit credit_level[4];
  int credit_low_max;
  int credit_high_max;

  // register host
  bit reg_busy;
  bit in_transfer;
  bit transfer_core_reset;
  bit control_pending;
  bit [31:0] staging;
  bit reset_seen;
  event req_raised;
  int cfg_low_edges;
  int core_low_cfg_edges;
  bit cfg_judging;
  bit ack_before;
  bit req_before;
  bit [31:0] rdata_before;
  bit tight_transfers;
  realtime transfer_end;
  bit [15:0] idle_addresses[$];
  bit ack_watch;
  bit ack_watched;

  // table images
  bit [11:0] lane_groups[11];
  bit [63:0] row_image[4][256];
  bit row_dirty[4][256];
  int node_slots;

  // figures and per-test checks
  longint latency_bound;
  longint latency_max;
  bit rotation_watch;
  int lane_walkers[4][$];

  function automatic void fail(string message);
    sb.fail(message);
  endfunction

  // start of simulation
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    drive_ns = 0.25 * period_ns;
    cfg_half_ns = 2.5;
    cfg_drive_ns = 1.0;
    initialize();
    fork
      run_clock();
      run_cfg_clock();
      drive_descriptors();
      drive_credits();
      drive_scan();
      watchdog();
    join_none
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "errors": test_errors();
      "flow": test_flow();
      "regport": test_regport();
      "arbitration": test_arbitration();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "backlog": test_backlog();
      "drain": test_drain();
      "urgent": test_urgent();
      "rates_even": test_rates(0);
      "rates_uneven": test_rates(1);
      "rates_mixed": test_rates(2);
      default: begin
        $display("BENCH FAIL: no test named %s", test);
        $finish;
      end
    endcase
  end

  function automatic void initialize();
    sb = new();
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    core_fall_ns = 0.0;
    cfg_rst_n = 1'b0;
    ing0_valid = 1'b0;
    ing1_valid = 1'b0;
    ing0_desc = '0;
    ing1_desc = '0;
    slot0_credit = 1'b1;
    slot1_credit = 1'b1;
    slot2_credit = 1'b1;
    slot3_credit = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    max_cycles = 20000;
    cycle = 0;
    core_low_edges = 0;
    core_judging = 1'b0;
    ready_while_off = 1'b0;
    enable_state = OFF;
    max_overrun = 0;
    accepted_total = 0;
    counts_total = 0;
    for (int i = 0; i < 2; i++) begin
      accepted_now[i] = 1'b0;
      port_valid[i] = 1'b0;
      port_desc[i] = '0;
      gap_percent[i] = 0;
      generate_on[i] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      credit_before[lane] = 1'b1;
      credit_before2[lane] = 1'b1;
      low_transfers[lane] = 0;
      lane_total[lane] = 0;
      credit_mode[lane] = CREDIT_HIGH;
      credit_run[lane] = 0;
      credit_level[lane] = 1'b1;
      walker_outstanding[lane] = 0;
    end
    withdraw_percent = 0;
    pair_mode = 1'b0;
    same_cycle_pairs = 0;
    mirror_percent = 0;
    excl_percent = 0;
    no_walk_percent = 0;
    walker_limit = 0;
    balanced = 1'b0;
    handle_base = $urandom;
    handles_made = 0;
    credit_low_max = 8;
    credit_high_max = 16;
    reg_busy = 1'b0;
    in_transfer = 1'b0;
    transfer_core_reset = 1'b0;
    control_pending = 1'b0;
    staging = '0;
    reset_seen = 1'b1;
    cfg_low_edges = 0;
    core_low_cfg_edges = 0;
    cfg_judging = 1'b0;
    ack_before = 1'b0;
    req_before = 1'b0;
    rdata_before = '0;
    tight_transfers = 1'b0;
    transfer_end = -1.0;
    ack_watch = 1'b0;
    ack_watched = 1'b0;
    foreach (row_image[t, r]) begin
      row_image[t][r] = '0;
      row_dirty[t][r] = 1'b0;
    end
    node_slots = 0;
    latency_bound = 0;
    latency_max = 0;
    rotation_watch = 1'b0;
  endfunction

  // clocks
  task automatic run_clock();
    real high_ns;
    real low_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  // odd phase so that the two clocks drift through every alignment
  task automatic run_cfg_clock();
    #(1.37);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_half_ns);
      cfg_clk = 1'b0;
      #(cfg_half_ns);
    end
  endtask

  task automatic drive_scan();
    forever begin
      @(posedge clk);
      #(drive_ns);
      scan_in = 16'($urandom);
    end
  endtask

  task automatic watchdog();
    forever begin
      #(1000.0);
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test, cycle));
        $display("BENCH FAIL: %0d errors", sb.errors);
        $finish;
      end
    end
  endtask

  // core clock monitor
  always @(posedge clk) begin
    cycle++;
    sb.cycle = cycle;
    core_edge();
  end

  function automatic void core_edge();
    bit credit_now;
    packet item;

    // an edge at the same time as the fall of rst_n does not count as one after it
    if (rst_n) core_low_edges = 0;
    else if ($realtime > core_fall_ns) core_low_edges++;
    if (core_low_edges >= 5) core_judging = 1'b1;
    accepted_now[0] = 1'b0;
    accepted_now[1] = 1'b0;

    if (core_judging) begin
      if (!rst_n && (ing0_ready || ing1_ready))
        fail("ingN_ready high at a clock edge while rst_n is low");
      // one message for each run of such cycles
      if (rst_n && enable_state == OFF && (ing0_ready || ing1_ready)) begin
        if (!ready_while_off) fail("ingN_ready high while the traffic-enable bit is clear");
        ready_while_off = 1'b1;
      end else begin
        ready_while_off = 1'b0;
      end
      if (core_low_edges >= 4 && (slot_valid != 0 || cnt0_valid || cnt1_valid))
        fail($sformatf("valid output high at clk edge %0d of the core reset", core_low_edges));

      // acceptance, port 0 first
      if (ing0_valid && ing0_ready) begin
        void'(sb.accept(desc_t'(ing0_desc)));
        accepted_now[0] = 1'b1;
        accepted_total++;
      end
      if (ing1_valid && ing1_ready) begin
        void'(sb.accept(desc_t'(ing1_desc)));
        accepted_now[1] = 1'b1;
        accepted_total++;
      end
      if (accepted_now[0] && accepted_now[1] && ing0_desc[62:51] == ing1_desc[62:51])
        same_cycle_pairs++;

      // slot lanes
      for (int lane = 0; lane < 4; lane++) begin
        credit_now = slot_credit[lane];
        if (!credit_now && credit_before[lane]) low_transfers[lane] = 0;
        if (slot_valid[lane]) begin
          if (!credit_before[lane] && !credit_before2[lane])
            fail($sformatf("slot%0d: replica sent although the credit was low at the two previous edges", lane));
          if (!credit_now) begin
            low_transfers[lane]++;
            if (low_transfers[lane] > max_overrun) max_overrun = low_transfers[lane];
          end
          item = sb.replica(lane, slot_data[lane]);
          if (rotation_watch && item != null) lane_walkers[lane].push_back(item.walker);
          lane_total[lane]++;
        end
      end

      // counts
      if (cnt0_valid) count_seen(0, cnt0_handle, cnt0_copies);
      if (cnt1_valid) count_seen(1, cnt1_handle, cnt1_copies);
    end

    for (int lane = 0; lane < 4; lane++) begin
      credit_before2[lane] = credit_before[lane];
      credit_before[lane] = slot_credit[lane];
    end
  endfunction

  function automatic void count_seen(int port, bit [31:0] handle, bit [15:0] copies);
    packet item;
    longint latency;
    item = sb.count(port, handle, copies);
    counts_total++;
    if (item == null) return;
    if (walker_limit > 0 && walker_outstanding[item.walker] > 0) walker_outstanding[item.walker]--;
    latency = item.count_cycle - item.accepted;
    if (latency > latency_max) latency_max = latency;
    if (latency_bound > 0 && latency > latency_bound)
      fail($sformatf("count of packet seq %0d (walker %0d) came %0d cycles after acceptance, bound %0d",
                     item.seq, item.walker, latency, latency_bound));
  endfunction

  // resets seen by the bench
  always @(negedge rst_n) begin
    sb.core_reset_begin();
    enable_state = control_pending ? UNKNOWN : OFF;
    reset_seen = 1'b1;
    if (in_transfer) transfer_core_reset = 1'b1;
    #(0.02);
    if (core_judging && (ing0_ready || ing1_ready))
      fail("ingN_ready still high after rst_n fell");
  end

  always @(posedge rst_n) begin
    sb.core_reset_end();
  end

  always @(negedge cfg_rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge reg_ack) begin
    if (ack_watch) ack_watched = 1'b1;
  end

  // configuration clock monitor
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_low_edges++;
    else cfg_low_edges = 0;
    if (!rst_n) core_low_cfg_edges++;
    else core_low_cfg_edges = 0;
    if (cfg_low_edges >= 4) cfg_judging = 1'b1;
    if (cfg_judging) begin
      if (!reg_ack && reg_rdata != 0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (cfg_low_edges >= 4 && reg_ack)
        fail("reg_ack high during the configuration reset");
      if (cfg_low_edges == 0 && reg_ack && !ack_before && !req_before)
        fail("reg_ack rose without a request");
      // an acknowledge already in its synchronizer may still rise within three cycles of the fall
      if (cfg_low_edges == 0 && reg_ack && !ack_before && core_low_cfg_edges >= 5)
        fail($sformatf("reg_ack rose while the core is in reset (rst_n low at the last %0d configuration edges, address %h, %s)",
                       core_low_cfg_edges, reg_addr, reg_we ? "write" : "read"));
      if (cfg_low_edges == 0 && !reg_ack && ack_before && req_before && !transfer_core_reset)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_before && reg_rdata != rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // descriptor ports
  function automatic bit [31:0] next_handle();
    handles_made++;
    return handle_base + 32'(handles_made) * 32'h9E3779B1;
  endfunction

  function automatic desc_t make_desc(bit [11:0] group);
    desc_t desc;
    desc = '0;
    desc.handle = next_handle();
    desc.length = 14'($urandom_range(16383, 60));
    desc.in_port = 5'($urandom);
    desc.group = group;
    desc.group_valid = 1'b1;
    desc.excl_id = 16'($urandom);
    desc.session = 5'($urandom);
    desc.meta = 9'($urandom);
    return desc;
  endfunction

  function automatic bit generate_desc(int port, output desc_t desc);
    bit [11:0] choices[$];
    bit [11:0] group;
    foreach (port_groups[port][i]) begin
      group = port_groups[port][i];
      if (walker_limit == 0 || walker_outstanding[walker_of(group)] < walker_limit) choices.push_back(group);
    end
    if (choices.size() == 0) return 1'b0;
    group = choices[$urandom_range(choices.size() - 1)];
    desc = make_desc(group);
    if (balanced) desc.in_port[4:2] = 3'd7;
    if (sessions_in_use.size() > 0 && $urandom_range(99) < mirror_percent) begin
      desc.mirror = 1'b1;
      desc.session = 5'(sessions_in_use[$urandom_range(sessions_in_use.size() - 1)]);
    end
    if (rids_in_use.size() > 0 && $urandom_range(99) < excl_percent) begin
      desc.excl_valid = $urandom_range(3) != 0;
      desc.excl_id = rids_in_use[$urandom_range(rids_in_use.size() - 1)];
    end
    if (no_walk_percent > 0 && $urandom_range(99) < no_walk_percent) desc.group_valid = 1'b0;
    if (walker_limit > 0) walker_outstanding[walker_of(group)]++;
    return 1'b1;
  endfunction

  task automatic drive_descriptors();
    desc_t desc;
    forever begin
      @(posedge clk);
      #(drive_ns);
      for (int port = 0; port < 2; port++) begin
        if (accepted_now[port]) port_valid[port] = 1'b0;
        if (generate_on[port] && send_queue[port].size() < 2 && generate_desc(port, desc))
          send_queue[port].push_back(desc);
        if (port_valid[port] && withdraw_percent > 0 && $urandom_range(99) < withdraw_percent) begin
          send_queue[port].push_front(port_desc[port]);
          port_valid[port] = 1'b0;
        end
      end
      if (pair_mode) begin
        if (!port_valid[0] && !port_valid[1] && send_queue[0].size() > 0 && send_queue[1].size() > 0) begin
          for (int port = 0; port < 2; port++) begin
            port_desc[port] = send_queue[port].pop_front();
            port_valid[port] = 1'b1;
          end
        end
      end else begin
        for (int port = 0; port < 2; port++) begin
          if (!port_valid[port] && send_queue[port].size() > 0 &&
              $urandom_range(99) >= gap_percent[port]) begin
            port_desc[port] = send_queue[port].pop_front();
            port_valid[port] = 1'b1;
          end
        end
      end
      // the descriptor bus carries noise while valid is low
      ing0_valid = port_valid[0];
      ing0_desc = port_valid[0] ? 96'(port_desc[0]) : {$urandom, $urandom, $urandom};
      ing1_valid = port_valid[1];
      ing1_desc = port_valid[1] ? 96'(port_desc[1]) : {$urandom, $urandom, $urandom};
    end
  endtask

  // slot receivers
  task automatic drive_credits();
    forever begin
      @(posedge clk);
      #(drive_ns);
      for (int lane = 0; lane < 4; lane++) begin
        case (credit_mode[lane])
          CREDIT_HIGH: credit_level[lane] = 1'b1;
          CREDIT_LOW: credit_level[lane] = 1'b0;
          default: begin
            if (credit_run[lane] <= 0) begin
              credit_level[lane] = !credit_level[lane];
              credit_run[lane] = credit_level[lane] ? $urandom_range(credit_high_max, 1) : $urandom_range(credit_low_max, 1);
            end
            credit_run[lane]--;
          end
        endcase
      end
      slot0_credit = credit_level[0];
      slot1_credit = credit_level[1];
      slot2_credit = credit_level[2];
      slot3_credit = credit_level[3];
    end
  endtask

  function automatic void set_credits(int mode);
    for (int lane = 0; lane < 4; lane++) credit_mode[lane] = mode;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic send(int port, desc_t desc);
    send_queue[port].push_back(desc);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0 || port_valid[0] || port_valid[1]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptors not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    wait_sent(4000);
  endtask

  task automatic quiesce(int limit);
    int waited;
    waited = 0;
    while (sb.open_packets() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d packets still open %0d cycles after traffic stopped", sb.open_packets(), limit));
        sb.final_check();
        return;
      end
    end
  endtask

  task automatic wait_done(bit [31:0] handle, int limit);
    int waited;
    waited = 0;
    while (!sb.by_handle.exists(handle) || !sb.by_handle[handle].done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("handle %h not complete after %0d cycles", handle, limit));
        return;
      end
    end
  endtask

  // register host
  function automatic bit is_table(bit [15:0] address);
    return address < 16'h2840;
  endfunction

  function automatic void on_acknowledge(bit we, bit [15:0] address, bit [31:0] data);
    bit [63:0] previous;
    bit [63:0] value;
    bit known;
    if (!we) return;
    if (is_table(address)) begin
      if (!address[0]) begin
        staging = data;
        return;
      end
      value = {data, staging};
      if (address >= 16'h2800) value = {18'b0, data[13:0], staging};
      known = sb.model.entry_at({address[15:1], 1'b0}, previous);
      void'(sb.model.commit({address[15:1], 1'b0}, value));
      if (known) sb.entry_changed({address[15:1], 1'b0}, previous, value);
      return;
    end
    if (address == CONTROL) begin
      enable_state = data[0] ? ON : OFF;
      control_pending = 1'b0;
    end
    if (address == STATUS && data[0]) reset_seen = 1'b0;
  endfunction

  // ok is clear when a configuration reset abandoned the transfer
  task automatic reg_transfer(input bit we, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = '0;
    while (reg_busy) @(posedge cfg_clk);
    reg_busy = 1'b1;
    // the shortest gap starts the next request in the cycle that sees reg_ack low
    if (!(tight_transfers && $realtime == transfer_end)) @(posedge cfg_clk);
    while (!cfg_rst_n) @(posedge cfg_clk);
    #(cfg_drive_ns);
    reg_addr = address;
    reg_we = we;
    reg_wdata = data;
    reg_req = 1'b1;
    in_transfer = 1'b1;
    transfer_core_reset = 1'b0;
    if (we && address == CONTROL) begin
      enable_state = UNKNOWN;
      control_pending = 1'b1;
    end
    -> req_raised;

    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        abandon();
        return;
      end
      if (reg_ack) break;
      if (rst_n) waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for %s of address %h", we ? "write" : "read", address));
        abandon();
        return;
      end
    end
    rdata = reg_rdata;
    if (we && rdata != 0) fail($sformatf("reg_rdata %h during the acknowledge of a write", rdata));
    on_acknowledge(we, address, data);

    // the block keeps its own copy once it has acknowledged
    #(cfg_drive_ns);
    reg_req = 1'b0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    reg_we = 1'($urandom);
    if (idle_addresses.size() > 0) begin
      reg_addr = idle_addresses[$urandom_range(idle_addresses.size() - 1)];
      reg_we = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n || !reg_ack) break;
      if (rst_n) waited++;
      if (waited > 200) begin
        fail($sformatf("reg_ack stays high after the request of address %h ended", address));
        break;
      end
    end
    transfer_end = $realtime;
    ok = 1'b1;
    in_transfer = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic abandon();
    #(cfg_drive_ns);
    reg_req = 1'b0;
    while (!cfg_rst_n) @(posedge cfg_clk);
    in_transfer = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit ok;
    do reg_transfer(1'b1, address, data, rdata, ok);
    while (!ok);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit ok;
    do reg_transfer(1'b0, address, '0, data, ok);
    while (!ok);
  endtask

  task automatic expect_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  function automatic bit [31:0] table_word(bit [15:0] address);
    bit [63:0] value;
    if (!sb.model.entry_at({address[15:1], 1'b0}, value)) fail($sformatf("bench: read of unwritten entry %h", address));
    return address[0] ? value[63:32] : value[31:0];
  endfunction

  task automatic check_entry(bit [15:0] address);
    expect_read({address[15:1], 1'b0}, table_word({address[15:1], 1'b0}));
    expect_read({address[15:1], 1'b1}, table_word({address[15:1], 1'b1}));
  endtask

  task automatic write_entry(bit [15:0] address, bit [63:0] value);
    reg_write(address, value[31:0]);
    reg_write(address | 16'h1, address >= 16'h2800 ? {18'b0, value[45:32]} : value[63:32]);
  endtask

  task automatic set_node(bit [11:0] pointer, bit [63:0] value);
    write_entry(node_address(pointer), value);
  endtask

  task automatic set_session(int index, bit [45:0] value);
    write_entry(session_address(index), {18'b0, value});
  endtask

  function automatic void stage_group(bit [11:0] group, bit [15:0] entry);
    int table_index;
    table_index = int'(walker_of(group));
    row_image[table_index][group[11:4]][16*group[3:2] +: 16] = entry;
    row_dirty[table_index][group[11:4]] = 1'b1;
  endfunction

  task automatic flush_groups();
    foreach (row_dirty[t, r]) begin
      if (row_dirty[t][r]) begin
        row_dirty[t][r] = 1'b0;
        write_entry(group_address(t, r), row_image[t][r]);
      end
    end
  endtask

  task automatic enable_traffic();
    reg_write(CONTROL, 32'h1);
  endtask

  task automatic expect_counters(string where);
    bit [31:0] data[4];
    int expected[4];
    string names[4];
    expected = '{sb.node_errors, sb.hop_limits, sb.group_errors, sb.session_misses};
    names = '{"NODE_ERRORS", "HOP_LIMITS", "GROUP_ERRORS", "SESSION_MISSES"};
    for (int i = 0; i < 4; i++) begin
      reg_read(NODE_ERRORS + 16'(i), data[i]);
      if (data[i] != 32'(expected[i])) fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], data[i], expected[i]));
    end
  endtask

  // resets
  task automatic core_reset(int cycles);
    core_fall_ns = $realtime;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(cfg_drive_ns);
    cfg_rst_n = 1'b1;
  endtask

  // both resets from time zero, longer than their minimum
  task automatic start_clean();
    repeat (40) @(posedge clk);
    #(0.5 * period_ns);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic finish_test();
    stop_traffic();
    quiesce(20000);
    sb.final_check();
    $display("replicas %0d, counts %0d, accepted %0d, packets lost in resets %0d, cycles %0d",
             sb.replicas, sb.counts, accepted_total, sb.lost_packets, cycle);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", sb.errors);
    end
    $finish;
  endtask

  // table building
  function automatic bit [11:0] new_node_pointer();
    bit [11:0] pointer;
    pointer = {8'(8'h20 + node_slots / 16), 4'(node_slots % 16)};
    node_slots++;
    return pointer;
  endfunction

  // one port on each lane, sometimes one more
  function automatic bit [31:0] spread_ports();
    bit [31:0] ports;
    ports = '0;
    if (balanced) begin
      for (int lane = 0; lane < 4; lane++) ports[{3'($urandom_range(6)), 2'(lane)}] = 1'b1;
      return ports;
    end
    for (int lane = 0; lane < 4; lane++) ports[{3'($urandom), 2'(lane)}] = 1'b1;
    if ($urandom_range(9) < 3) ports[5'($urandom)] = 1'b1;
    return ports;
  endfunction

  // chains of three nodes, and a group may start at any node of a chain
  task automatic build_traffic_tables(int chains, int walkers, int row);
    bit [11:0] pointers[$];
    bit [15:0] rid;
    for (int i = 0; i < chains * 3; i++) pointers.push_back(new_node_pointer());
    for (int i = 0; i < chains * 3; i++) begin
      rid = 16'($urandom);
      rids_in_use.push_back(rid);
      set_node(pointers[i], make_node(i % 3 == 2 ? 12'($urandom) : pointers[i + 1], i % 3 == 2, rid,
                                      spread_ports(), $urandom_range(4) == 0));
    end
    for (int walker = 0; walker < walkers; walker++) begin
      for (int position = 0; position < 4; position++) begin
        stage_group(group_at(walker, row, position),
                    make_group_entry(pointers[$urandom_range(pointers.size() - 1)], 1'b1, 1'($urandom)));
        port_groups[0].push_back(group_at(walker, row, position));
        port_groups[1].push_back(group_at(walker, row, position));
      end
    end
    flush_groups();
    for (int i = 0; i < 4; i++) begin
      set_session(i, make_session(1'b1, 5'($urandom), 14'($urandom_range(2000, 64)), 16'($urandom), 9'($urandom)));
      sessions_in_use.push_back(i);
    end
  endtask

  // sustained throughput and the activity for power
  task automatic test_workload();
    longint window_start;
    longint replicas_start;
    longint lane_start[4];
    int ready_cycles;
    real rate;
    real traffic_start_ns;
    max_cycles = 60000;
    start_clean();

    // one port on each lane and no ingress-port pruning, so every node loads the lanes evenly
    balanced = 1'b1;
    build_traffic_tables(8, 4, 'h40);
    enable_traffic();
    mirror_percent = 0;
    excl_percent = 10;
    traffic_start_ns = $realtime;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(300);

    window_start = cycle;
    replicas_start = sb.replicas;
    for (int lane = 0; lane < 4; lane++) lane_start[lane] = lane_total[lane];
    ready_cycles = 0;
    for (int i = 0; i < 1500; i++) begin
      @(posedge clk);
      if (ing0_ready) ready_cycles++;
    end
    $display("ready high in %0d of 1500 cycles", ready_cycles);
    rate = real'(sb.replicas - replicas_start) / real'(cycle - window_start);
    $display("replicas per lane in the window: %0d %0d %0d %0d", lane_total[0] - lane_start[0], lane_total[1] - lane_start[1],
             lane_total[2] - lane_start[2], lane_total[3] - lane_start[3]);
    wait_cycles(1200);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    stop_traffic();
    quiesce(4000);
    $display("FIGURE replicas_per_cycle %0.3f", rate);
    if (rate < 4.0) fail($sformatf("sustained rate %0.3f replicas per cycle, below 4.0", rate));
    expect_counters("workload");
    finish_test();
  endtask

  // a random number of ports on every lane, from fewest to most
  function automatic bit [31:0] lane_ports(int fewest, int most);
    bit [31:0] ports;
    bit [4:0] port;
    int wanted;
    ports = '0;
    for (int lane = 0; lane < 4; lane++) begin
      wanted = $urandom_range(most, fewest);
      while (wanted > 0) begin
        port = {3'($urandom), 2'(lane)};
        if (!ports[port]) begin
          ports[port] = 1'b1;
          wanted--;
        end
      end
    end
    return ports;
  endfunction

  // the same random number of ports on every lane
  function automatic bit [31:0] even_lane_ports(int fewest, int most);
    bit [31:0] ports;
    bit [4:0] port;
    int count;
    int wanted;
    ports = '0;
    count = $urandom_range(most, fewest);
    for (int lane = 0; lane < 4; lane++) begin
      wanted = count;
      while (wanted > 0) begin
        port = {3'($urandom), 2'(lane)};
        if (!ports[port]) begin
          ports[port] = 1'b1;
          wanted--;
        end
      end
    end
    return ports;
  endfunction

  // a node pointer that no table write has used yet
  function automatic bit [11:0] random_free_pointer(ref bit taken[bit [11:0]]);
    bit [11:0] pointer;
    bit [63:0] value;
    do pointer = 12'($urandom);
    while (taken.exists(pointer) || sb.model.entry_at(node_address(pointer), value));
    taken[pointer] = 1'b1;
    return pointer;
  endfunction

  // Lists of one to three nodes at random pointers, with a random number of ports on every lane,
  // so the lanes load unevenly from node to node. The specification (Throughput) gives four
  // replicas per cycle for such packets, measured here after the walker queues have filled.
  task automatic random_workload(bit even);
    bit taken[bit [11:0]];
    bit [11:0] slots[$];
    bit [11:0] groups[$];
    bit [11:0] pointers[$];
    bit [11:0] group;
    longint window_start;
    longint replicas_start;
    longint lane_start[4];
    longint window_replicas;
    longint window_cycles;
    int ready_cycles;
    int length;
    int nodes;
    int per_walker[4];
    bit [31:0] ports;
    bit prune_off;
    real lane_load[4];
    real heaviest;
    real rate;
    longint busiest;

    for (int walker = 0; walker < 4; walker++)
      for (int row = 'h90; row < 'h98; row++)
        for (int position = 0; position < 4; position++) slots.push_back(group_at(walker, row, position));
    slots.shuffle();
    foreach (per_walker[w]) per_walker[w] = 0;
    foreach (lane_load[lane]) lane_load[lane] = 0.0;
    nodes = 0;
    tight_transfers = 1'b1;
    for (int g = 0; g < 96; g++) begin
      group = slots[g];
      groups.push_back(group);
      per_walker[walker_of(group)]++;
      length = $urandom_range(3, 1);
      pointers.delete();
      for (int i = 0; i < length; i++) pointers.push_back(random_free_pointer(taken));
      for (int i = 0; i < length; i++) begin
        ports = even ? even_lane_ports(1, 3) : lane_ports(1, 3);
        prune_off = 1'(nodes % 2);
        set_node(pointers[i], make_node(i < length - 1 ? pointers[i + 1] : 12'($urandom), i == length - 1, 16'($urandom),
                                        ports, prune_off));
        for (int port = 0; port < 32; port++)
          if (ports[port]) lane_load[port % 4] += prune_off ? 1.0 / 96.0 : 31.0 / (32.0 * 96.0);
        nodes++;
      end
      stage_group(group, make_group_entry(pointers[0], 1'b1, 1'($urandom)));
    end
    flush_groups();
    tight_transfers = 1'b0;
    $display("random workload: 96 groups, walkers 0 to 3 hold %0d %0d %0d %0d, %0d nodes",
             per_walker[0], per_walker[1], per_walker[2], per_walker[3], nodes);

    // the lane with the most copies per packet bounds the long-run rate of any design
    heaviest = 0.0;
    foreach (lane_load[lane]) if (lane_load[lane] > heaviest) heaviest = lane_load[lane];
    $display("random workload: mean copies per packet on lanes 0 to 3: %0.3f %0.3f %0.3f %0.3f, long-run bound %0.3f replicas per cycle",
             lane_load[0], lane_load[1], lane_load[2], lane_load[3],
             (lane_load[0] + lane_load[1] + lane_load[2] + lane_load[3]) / heaviest);

    // both ports valid in every cycle, every credit high
    balanced = 1'b0;
    mirror_percent = 0;
    excl_percent = 0;
    set_credits(CREDIT_HIGH);
    port_groups[0].delete();
    port_groups[1].delete();
    foreach (groups[i]) begin
      port_groups[0].push_back(groups[i]);
      port_groups[1].push_back(groups[i]);
    end
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(1500);

    window_start = cycle;
    replicas_start = sb.replicas;
    for (int lane = 0; lane < 4; lane++) lane_start[lane] = lane_total[lane];
    ready_cycles = 0;
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      if (ing0_ready) ready_cycles++;
    end
    window_replicas = sb.replicas - replicas_start;
    window_cycles = cycle - window_start;
    rate = real'(window_replicas) / real'(window_cycles);
    $display("random workload: ready high in %0d of %0d cycles", ready_cycles, window_cycles);
    $display("random workload: replicas per lane in the window: %0d %0d %0d %0d", lane_total[0] - lane_start[0],
             lane_total[1] - lane_start[1], lane_total[2] - lane_start[2], lane_total[3] - lane_start[3]);
    busiest = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_total[lane] - lane_start[lane] > busiest) busiest = lane_total[lane] - lane_start[lane];
    if (even) begin
      $display("FIGURE random_even_replicas_per_cycle %0.3f", rate);
      if (window_replicas < 4 * window_cycles)
        fail($sformatf("random workload, even lanes: %0d replicas in %0d cycles, %0.3f replicas per cycle, below 4.0",
                       window_replicas, window_cycles, rate));
    end else begin
      // lanes with unequal shares: the busiest lane must send in every cycle
      $display("FIGURE random_replicas_per_cycle %0.3f", rate);
      $display("FIGURE random_busiest_lane_per_cycle %0.3f", real'(busiest) / real'(window_cycles));
      if (busiest < window_cycles)
        fail($sformatf("random workload: the busiest lane sent %0d replicas in %0d cycles, %0.3f replicas per cycle in all",
                       busiest, window_cycles, rate));
    end
    stop_traffic();
    quiesce(6000);
    expect_counters("random workload");
  endtask

  // the sustained rates that the bench's own runs leave out
  task automatic test_rates(int which);
    max_cycles = 60000;
    start_clean();
    enable_traffic();
    case (which)
      0: random_workload(1'b1);
      1: random_workload(1'b0);
      default: mixed_read_rate(1);
    endcase
    finish_test();
  endtask

  // node read latency of every bank, seen from the slot ports
  task automatic test_latency();
    bit [11:0] pointers[17];
    bit [11:0] groups[4];
    desc_t desc;
    packet item;
    longint interval;
    int latency[16];
    int far;
    max_cycles = 24000;
    start_clean();
    for (int i = 0; i < 17; i++) pointers[i] = {8'(8'h30 + i), 4'(i % 16)};
    for (int i = 0; i < 17; i++) set_node(pointers[i], make_node(i < 16 ? pointers[i + 1] : 12'h000, i == 16, 16'(i), 32'h1 << (4 * (i % 8) + 2), 1'b0));
    for (int walker = 0; walker < 4; walker++) begin
      groups[walker] = group_at(walker, 'h31, walker);
      stage_group(groups[walker], make_group_entry(pointers[0], 1'b1, 1'b0));
    end
    flush_groups();
    enable_traffic();
    foreach (latency[bank]) latency[bank] = -1;

    for (int walker = 0; walker < 4; walker++) begin
      desc = make_desc(groups[walker]);
      desc.in_port = 5'd1;
      send(walker % 2, desc);
      wait_done(desc.handle, 600);
      item = sb.by_handle[desc.handle];
      // the interval to node i is its bank's read plus one turn cycle
      for (int i = 1; i < 17; i++) begin
        if (!item.copy_cycle.exists(i) || !item.copy_cycle.exists(i - 1)) begin
          fail($sformatf("walker %0d: copy %0d missing", walker, i));
          continue;
        end
        interval = item.copy_cycle[i] - item.copy_cycle[i - 1];
        if (interval != 8)
          fail($sformatf("walker %0d, bank %0d: %0d cycles between consecutive nodes, expected 8", walker, i % 16, interval));
        if (latency[i % 16] >= 0 && latency[i % 16] != int'(interval) - 1)
          fail($sformatf("bank %0d gives %0d cycles for walker %0d and %0d before", i % 16, interval - 1, walker, latency[i % 16]));
        if (int'(interval) - 1 > latency[i % 16]) latency[i % 16] = int'(interval) - 1;
      end
    end

    far = 0;
    foreach (latency[bank]) begin
      $display("bank %0d: node read %0d cycles", bank, latency[bank]);
      if (latency[bank] != latency[0]) fail($sformatf("bank %0d reads in %0d cycles, bank 0 in %0d", bank, latency[bank], latency[0]));
      if (latency[bank] > far) far = latency[bank];
    end
    $display("FIGURE far_bank_latency_cycles %0d", far);
    walker_read_rate();
    finish_test();
  endtask

  // Lists of one to four nodes in consecutive banks, one copy a node on lane (position + length)
  // mod 4 and prune-off set, so the lanes stay ahead of the walker and no read is refused. Both
  // ports offer packets of these groups in every cycle, and the copies leaving in the window count
  // the nodes read.
  task automatic mixed_read_rate(int walker);
    bit [11:0] groups[4];
    bit [11:0] pointer;
    int bank;
    longint window_start;
    longint replicas_start;
    longint window_replicas;
    longint window_cycles;
    real rate;
    bank = 0;
    for (int length = 1; length <= 4; length++) begin
      for (int position = 0; position < length; position++) begin
        pointer = {8'h60, 4'(bank + position)};
        set_node(pointer, make_node(position < length - 1 ? {8'h60, 4'(bank + position + 1)} : 12'h0, position == length - 1,
                                    16'h6000 + 16'(bank + position), 32'h1 << {3'($urandom), 2'((position + length) % 4)}, 1'b1));
      end
      groups[length - 1] = group_at(walker, 'h62, length - 1);
      stage_group(groups[length - 1], make_group_entry({8'h60, 4'(bank)}, 1'b1, 1'b0));
      bank += length;
    end
    flush_groups();

    set_credits(CREDIT_HIGH);
    port_groups[0].delete();
    port_groups[1].delete();
    foreach (groups[i]) begin
      port_groups[0].push_back(groups[i]);
      port_groups[1].push_back(groups[i]);
    end
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(600);
    window_start = cycle;
    replicas_start = sb.replicas;
    wait_cycles(12000);
    window_replicas = sb.replicas - replicas_start;
    window_cycles = cycle - window_start;
    rate = real'(window_replicas) / real'(window_cycles);
    $display("FIGURE walker%0d_mixed_nodes_per_cycle %0.4f", walker, rate);
    // the copies held between the node read and the slot port differ by a
    // few at the two ends of the window, so 0.1% of the window is allowed
    if (window_replicas * 8000 < window_cycles * 999 * (CONTEXTS < 8 ? CONTEXTS : 8))
      fail($sformatf("walker %0d, lists of 1 to 4 nodes: %0d nodes in %0d cycles, %0.4f node per cycle, expected %0.3f",
                     walker, window_replicas, window_cycles, rate, CONTEXTS < 8 ? real'(CONTEXTS) / 8.0 : 1.0));
    stop_traffic();
    port_groups[0].delete();
    port_groups[1].delete();
    quiesce(4000);
  endtask

  // A walker reads min(CONTEXTS/8, 1) node a cycle (specification, Throughput), since each
  // context holds one read of 8 cycles. One group of one-node lists, and four groups sent in turn,
  // are read by their one walker, one copy a node and no mirror copy, so that the lane stays ahead
  // of the walker. Over 160 packets the counts must leave within ceil(160 * 8 / CONTEXTS) cycles.
  localparam int CONTEXTS = 8;  // the block's setting (specification, Walk contexts)

  task automatic walker_read_rate();
    for (int walker = 0; walker < 4; walker++) begin
      read_rate_case(walker, 1);
      read_rate_case(walker, 4);
    end
  endtask

  task automatic read_rate_case(int walker, int group_count);
    bit [11:0] groups[4];
    bit [11:0] pointer;
    bit [31:0] handles[$];
    desc_t desc;
    longint first_count;
    longint last_count;
    longint bound;
    real rate;
    for (int g = 0; g < group_count; g++) begin
      groups[g] = group_at(walker, 'h32 + 2 * g + (group_count > 1), 0);
      pointer = {8'(8'h50 + 8'(group_count > 1) + 2 * g), 4'(5 * walker + 3 * g + 2)};
      set_node(pointer, make_node(12'h0, 1'b1, 16'h5000 + 16'(16 * g + walker), 32'h1 << (9 * walker + g + 1), 1'b1));
      stage_group(groups[g], make_group_entry(pointer, 1'b1, 1'b0));
    end
    flush_groups();
    handles.delete();
    for (int i = 0; i < 240; i++) begin
      desc = make_desc(groups[i % group_count]);
      handles.push_back(desc.handle);
      send(i % 2, desc);
    end
    wait_sent(1000);
    wait_done(handles[$], 1000);
    first_count = sb.by_handle[handles[40]].count_cycle;
    last_count = sb.by_handle[handles[200]].count_cycle;
    bound = (160 * 8 + CONTEXTS - 1) / CONTEXTS;
    if (CONTEXTS >= 8) bound = 160;
    rate = 160.0 / real'(last_count - first_count);
    $display("FIGURE walker%0d_%0dgroup_nodes_per_cycle %0.3f", walker, group_count, rate);
    if (last_count - first_count > bound)
      fail($sformatf("walker %0d, %0d group(s) of one-node lists: 160 nodes in %0d cycles, expected %0d at most (%0.3f node per cycle)",
                     walker, group_count, last_count - first_count, bound, rate));
  endtask

  // A walker with a full walk queue is served first on a lane, but takes at most three grants in
  // a row there while another walker waits. Lane 0 is held low while the hot walkers fill their
  // walk queues with packets of eight lane 0 copies. In the first case walkers 0 and 1 are both
  // hot; in the second walker 0 is hot and walker 1 holds a list walked to the hop limit. Walker 2
  // has one packet of ten nodes with one lane 0 copy each, which must finish within 200 cycles of
  // the release.
  task automatic test_urgent();
    bit [11:0] hot[2];
    bit [11:0] backlog_group;
    bit [11:0] light_group;
    bit [11:0] pointer;
    max_cycles = 80000;
    start_clean();

    pointer = {8'h60, 4'h1};
    set_node(pointer, make_node(12'h0, 1'b1, 16'h6001, 32'h1111_1111, 1'b1));
    hot[0] = group_at(0, 'h60, 0);
    hot[1] = group_at(1, 'h60, 0);
    stage_group(hot[0], make_group_entry(pointer, 1'b1, 1'b0));
    stage_group(hot[1], make_group_entry(pointer, 1'b1, 1'b0));

    pointer = {8'h61, 4'h2};
    set_node(pointer, make_node(pointer, 1'b0, 16'h6102, 32'h1111_1111, 1'b1));
    backlog_group = group_at(1, 'h61, 1);
    stage_group(backlog_group, make_group_entry(pointer, 1'b1, 1'b0));

    for (int i = 0; i < 10; i++)
      set_node({8'h62, 4'(i)}, make_node(i < 9 ? {8'h62, 4'(i + 1)} : 12'h0, i == 9, 16'h6200 + 16'(i), 32'h1, 1'b1));
    light_group = group_at(2, 'h62, 2);
    stage_group(light_group, make_group_entry({8'h62, 4'h0}, 1'b1, 1'b0));
    flush_groups();
    enable_traffic();

    urgent_case(1'b1, hot, backlog_group, light_group);
    urgent_case(1'b0, hot, backlog_group, light_group);
    urgent_toggle_case();
    urgent_pair_order_case();
    finish_test();
  endtask

  // Walkers 2 and 3 hold lists of 64 nodes with one copy a node on lanes 0 and 3, so both stay
  // urgent on both lanes. Urgent grants alternate between them and every fourth grant goes to
  // the plain round robin, which alternates too, so neither walker may take three replicas in a
  // row on either lane.
  task automatic urgent_pair_order_case();
    bit [11:0] long_group[2];
    int run;
    for (int i = 0; i < 64; i++)
      set_node({8'(8'h80 + i / 16), 4'(i)}, make_node(i < 63 ? {8'(8'h80 + (i + 1) / 16), 4'(i + 1)} : 12'h0, i == 63,
                                                       16'h8000 + 16'(i), 32'h0000_0009, 1'b1));
    long_group[0] = group_at(2, 'h80, 1);
    long_group[1] = group_at(3, 'h80, 1);
    stage_group(long_group[0], make_group_entry({8'h80, 4'h0}, 1'b1, 1'b0));
    stage_group(long_group[1], make_group_entry({8'h80, 4'h0}, 1'b1, 1'b0));
    flush_groups();

    quiesce(40000);
    lane_walkers[0].delete();
    lane_walkers[3].delete();
    credit_mode[0] = CREDIT_LOW;
    credit_mode[3] = CREDIT_LOW;
    for (int i = 0; i < 24; i++) send(i % 2, make_desc(long_group[i % 2]));
    wait_cycles(400);

    rotation_watch = 1'b1;
    credit_mode[0] = CREDIT_HIGH;
    credit_mode[3] = CREDIT_HIGH;
    wait_cycles(200);
    rotation_watch = 1'b0;
    foreach (lane_walkers[lane]) begin
      if (lane != 0 && lane != 3) continue;
      if (lane_walkers[lane].size() < 64) begin
        fail($sformatf("slot%0d: %0d replicas in 200 cycles after the release, expected 64 at least", lane, lane_walkers[lane].size()));
        continue;
      end
      run = 0;
      for (int i = 0; i < 64; i++) begin
        if (lane_walkers[lane][i] != 2 && lane_walkers[lane][i] != 3) begin
          fail($sformatf("slot%0d: replica %0d after the release comes from walker %0d, only walkers 2 and 3 hold copies",
                         lane, i, lane_walkers[lane][i]));
          break;
        end
        run = (i > 0 && lane_walkers[lane][i] == lane_walkers[lane][i - 1]) ? run + 1 : 1;
        if (run > 2) begin
          fail($sformatf("slot%0d: replicas %0d to %0d after the release all come from walker %0d, two urgent walkers must take turns",
                         lane, i - 2, i, lane_walkers[lane][i]));
          break;
        end
      end
    end
    wait_sent(20000);
  endtask

  // Walkers 0 and 1 hold lists of 64 nodes with eight lane 0 copies a node, so their walk queues
  // stay full. Walker 2 takes one packet with five lane 0 copies and then a stream of mirrored
  // one-node packets on lanes 1 and 2, which it starts every second cycle, so that it is urgent
  // every other cycle. Each copy may wait 15 cycles at the head of its lane queue, so its five
  // lane 0 copies must leave within 100 cycles of the lane's release.
  task automatic urgent_toggle_case();
    bit [11:0] long_group[2];
    bit [11:0] single_group;
    bit [11:0] stream_group;
    bit [11:0] pointer;
    desc_t desc;
    desc_t single;
    longint release_cycle;
    packet item;
    for (int i = 0; i < 64; i++)
      set_node({8'(8'h70 + i / 16), 4'(i)}, make_node(i < 63 ? {8'(8'h70 + (i + 1) / 16), 4'(i + 1)} : 12'h0, i == 63,
                                                       16'h7000 + 16'(i), 32'h1111_1111, 1'b1));
    long_group[0] = group_at(0, 'h70, 1);
    long_group[1] = group_at(1, 'h70, 1);
    stage_group(long_group[0], make_group_entry({8'h70, 4'h0}, 1'b1, 1'b0));
    stage_group(long_group[1], make_group_entry({8'h70, 4'h0}, 1'b1, 1'b0));
    pointer = {8'h74, 4'h3};
    set_node(pointer, make_node(12'h0, 1'b1, 16'h7403, 32'h0001_1111, 1'b1));
    single_group = group_at(2, 'h74, 0);
    stage_group(single_group, make_group_entry(pointer, 1'b1, 1'b0));
    pointer = {8'h75, 4'h4};
    set_node(pointer, make_node(12'h0, 1'b1, 16'h7504, 32'h2, 1'b1));
    stream_group = group_at(2, 'h75, 0);
    stage_group(stream_group, make_group_entry(pointer, 1'b1, 1'b0));
    flush_groups();
    set_session(5, make_session(1'b1, 5'd2, 14'd64, 16'h7505, 9'h005));

    // the hop-limit walk of the second case must be done, or walker 1 holds a packet more
    quiesce(40000);
    lane_walkers[0].delete();
    credit_mode[0] = CREDIT_LOW;
    for (int i = 0; i < 24; i++) send(i % 2, make_desc(long_group[i % 2]));
    wait_cycles(400);
    single = make_desc(single_group);
    send(0, single);
    for (int i = 0; i < 3000; i++) begin
      desc = make_desc(stream_group);
      desc.mirror = 1'b1;
      desc.session = 5'd5;
      send(i % 2, desc);
    end
    wait_cycles(100);

    release_cycle = cycle;
    rotation_watch = 1'b1;
    credit_mode[0] = CREDIT_HIGH;
    wait_done(single.handle, 20000);
    rotation_watch = 1'b0;
    item = sb.by_handle[single.handle];
    $display("FIGURE urgent_toggle_light_done_cycles %0d", item.last_copy_cycle - release_cycle);
    if (item.last_copy_cycle - release_cycle > 100)
      fail($sformatf("walker 2's five lane 0 copies finished %0d cycles after lane 0 was released, bound 100 (walker 2 urgent every other cycle)",
                     item.last_copy_cycle - release_cycle));
    wait_sent(20000);
  endtask

  task automatic urgent_case(bit pair, bit [11:0] hot[2], bit [11:0] backlog_group, bit [11:0] light_group);
    desc_t light;
    longint release_cycle;
    packet item;
    int served[4];
    lane_walkers[0].delete();
    credit_mode[0] = CREDIT_LOW;
    if (!pair) send(1, make_desc(backlog_group));
    light = make_desc(light_group);
    send(1, light);
    for (int i = 0; i < 300; i++) begin
      if (pair) send(i % 2, make_desc(hot[i % 2]));
      else send(0, make_desc(hot[0]));
    end
    wait_cycles(200);

    release_cycle = cycle;
    rotation_watch = 1'b1;
    credit_mode[0] = CREDIT_HIGH;
    wait_done(light.handle, 60000);
    rotation_watch = 1'b0;
    item = sb.by_handle[light.handle];
    foreach (served[w]) served[w] = 0;
    foreach (lane_walkers[0][i]) served[lane_walkers[0][i]]++;
    if (pair) $display("FIGURE urgent_pair_light_done_cycles %0d", item.last_copy_cycle - release_cycle);
    else $display("FIGURE urgent_backlog_light_done_cycles %0d", item.last_copy_cycle - release_cycle);
    $display("lane 0 replicas after the release, walkers 0 to 3: %0d %0d %0d %0d", served[0], served[1], served[2], served[3]);
    if (item.last_copy_cycle - release_cycle > 200)
      fail($sformatf("walker 2's packet of ten lane 0 copies finished %0d cycles after lane 0 was released, bound 200 (%0s)",
                     item.last_copy_cycle - release_cycle, pair ? "two hot walkers" : "one hot walker beside a backlog"));
    wait_sent(20000);
  endtask

  // ordering within a packet, within a group and between ports
  task automatic test_ordering();
    bit [11:0] hot;
    bit [11:0] group_p;
    bit [11:0] group_q;
    bit [11:0] group_s;
    bit [11:0] group_long;
    bit [11:0] pointer_hot;
    bit [11:0] list_p[3];
    bit [11:0] pointer_q;
    bit [11:0] pointer_s;
    bit [11:0] list_long[8];
    desc_t desc;
    longint first_cycle;
    longint last_cycle;
    longint copies;
    bit [31:0] burst[$];
    packet item;
    real rate;
    int stalled_while_other_accepts;
    max_cycles = 12000;
    start_clean();

    hot = group_at(1, 'h51, 0);
    pointer_hot = new_node_pointer();
    set_node(pointer_hot, make_node(12'h0, 1'b1, 16'h0101, 32'h0000_00FF, 1'b0));
    stage_group(hot, make_group_entry(pointer_hot, 1'b1, 1'b0));

    group_p = group_at(2, 'h52, 0);
    group_q = group_at(2, 'h52, 1);
    foreach (list_p[i]) list_p[i] = new_node_pointer();
    set_node(list_p[0], make_node(list_p[1], 1'b0, 16'h0201, (32'h1 << 5) | (32'h1 << 9) | (32'h1 << 12), 1'b0));
    set_node(list_p[1], make_node(list_p[2], 1'b0, 16'h0202, (32'h1 << 5) | (32'h1 << 9) | (32'h1 << 20), 1'b0));
    set_node(list_p[2], make_node(12'h0, 1'b1, 16'h0203, 32'h1 << 5, 1'b0));
    stage_group(group_p, make_group_entry(list_p[0], 1'b1, 1'b0));
    pointer_q = new_node_pointer();
    set_node(pointer_q, make_node(12'h0, 1'b1, 16'h0301, (32'h1 << 5) | (32'h1 << 6), 1'b0));
    stage_group(group_q, make_group_entry(pointer_q, 1'b1, 1'b0));

    // lane 3 carries the long lists that fill walker 3
    group_s = group_at(3, 'h53, 0);
    group_long = group_at(3, 'h53, 1);
    pointer_s = new_node_pointer();
    set_node(pointer_s, make_node(12'h0, 1'b1, 16'h0401, (32'h1 << 3) | (32'h1 << 7) | (32'h1 << 10), 1'b0));
    stage_group(group_s, make_group_entry(pointer_s, 1'b1, 1'b0));
    foreach (list_long[i]) list_long[i] = new_node_pointer();
    foreach (list_long[i]) set_node(list_long[i], make_node(i < 7 ? list_long[i + 1] : 12'h0, i == 7, 16'h0500 + 16'(i), 32'h8888_8888, 1'b0));
    stage_group(group_long, make_group_entry(list_long[0], 1'b1, 1'b0));
    flush_groups();
    enable_traffic();

    // hot group burst with one-node lists
    for (int i = 0; i < 96; i++) begin
      desc = make_desc(hot);
      desc.in_port = 5'd31;
      burst.push_back(desc.handle);
      send(i % 2, desc);
    end
    wait_sent(2000);
    foreach (burst[i]) wait_done(burst[i], 2000);
    first_cycle = cycle;
    last_cycle = 0;
    copies = 0;
    foreach (burst[i]) begin
      item = sb.by_handle[burst[i]];
      if (item.last_copy_cycle > last_cycle) last_cycle = item.last_copy_cycle;
      foreach (item.copy_cycle[c]) begin
        if (item.copy_cycle[c] < first_cycle) first_cycle = item.copy_cycle[c];
        copies++;
      end
    end
    rate = real'(copies) / real'(last_cycle - first_cycle + 1);
    $display("FIGURE hot_group_replicas_per_cycle %0.3f", rate);
    if (rate < 2.0) fail($sformatf("hot group burst runs at %0.3f replicas per cycle; its walks do not overlap", rate));

    // a port in several nodes of one list, and two descriptors of one group in one cycle
    pair_mode = 1'b1;
    credit_mode[1] = CREDIT_RANDOM;
    for (int i = 0; i < 40; i++) begin
      desc = make_desc(group_p);
      desc.in_port = 5'(i % 3 == 0 ? 9 : 30);
      send(0, desc);
      desc = make_desc(i % 4 == 3 ? group_q : group_p);
      desc.in_port = 5'd30;
      send(1, desc);
    end
    wait_sent(2000);
    pair_mode = 1'b0;
    quiesce(2000);
    credit_mode[1] = CREDIT_HIGH;
    if (same_cycle_pairs == 0) fail("case not reached: no two descriptors of one group accepted in one cycle");

    // walker 3 full, port 0 stalled with group S while port 1 offers later descriptors of group S
    credit_mode[3] = CREDIT_LOW;
    for (int i = 0; i < 12; i++) send(0, make_desc(group_long));
    wait_cycles(150);
    stalled_while_other_accepts = 0;
    for (int i = 0; i < 6; i++) send(0, make_desc(group_s));
    wait_cycles(20);
    for (int i = 0; i < 6; i++) send(1, make_desc(group_s));
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (ing0_valid && !ing0_ready && ing1_valid && ing1_ready) stalled_while_other_accepts++;
    end
    credit_mode[3] = CREDIT_HIGH;
    wait_sent(3000);
    quiesce(3000);
    $display("cycles with port 0 stalled while port 1 accepted: %0d", stalled_while_other_accepts);
    finish_test();
  endtask

  // error paths and the status counters
  task automatic test_errors();
    bit [11:0] node_a[3];
    bit [11:0] node_b[3];
    bit [11:0] loop[2];
    bit [11:0] pruned[2];
    bit [11:0] excluded[3];
    bit [11:0] kept;
    bit [11:0] group_a;
    bit [11:0] group_b;
    bit [11:0] group_bad_head;
    bit [11:0] group_loop;
    bit [11:0] group_invalid;
    bit [11:0] group_parity_low;
    bit [11:0] group_parity_high;
    bit [11:0] group_pruned;
    bit [11:0] group_excluded;
    bit [11:0] group_kept;
    bit [63:0] word;
    bit [15:0] entry;
    bit [45:0] session;
    desc_t desc;
    bit [31:0] loop_handle;
    max_cycles = 24000;
    start_clean();

    // bad parity in the low half, then in the high half
    foreach (node_a[i]) node_a[i] = new_node_pointer();
    foreach (node_b[i]) node_b[i] = new_node_pointer();
    set_node(node_a[0], make_node(node_a[1], 1'b0, 16'h1001, (32'h1 << 1) | (32'h1 << 6), 1'b0));
    word = make_node(node_a[2], 1'b0, 16'h1002, 32'h1 << 2, 1'b0);
    word[62] = !word[62];
    set_node(node_a[1], word);
    set_node(node_a[2], make_node(12'h0, 1'b1, 16'h1003, 32'h1 << 3, 1'b0));
    set_node(node_b[0], make_node(node_b[1], 1'b0, 16'h1101, (32'h1 << 8) | (32'h1 << 13), 1'b0));
    word = make_node(node_b[2], 1'b0, 16'h1102, 32'h1 << 14, 1'b0);
    word[63] = !word[63];
    set_node(node_b[1], word);
    set_node(node_b[2], make_node(12'h0, 1'b1, 16'h1103, 32'h1 << 15, 1'b0));
    group_a = group_at(0, 'h61, 0);
    group_b = group_at(0, 'h61, 1);
    group_bad_head = group_at(0, 'h61, 2);
    stage_group(group_a, make_group_entry(node_a[0], 1'b1, 1'b0));
    stage_group(group_b, make_group_entry(node_b[0], 1'b1, 1'b1));
    stage_group(group_bad_head, make_group_entry(node_b[1], 1'b1, 1'b0));

    // a loop that only the hop limit ends, with every port set
    foreach (loop[i]) loop[i] = new_node_pointer();
    set_node(loop[0], make_node(loop[1], 1'b0, 16'h1201, 32'hFFFF_FFFF, 1'b1));
    set_node(loop[1], make_node(loop[0], 1'b0, 16'h1202, 32'hFFFF_FFFF, 1'b1));
    group_loop = group_at(1, 'h62, 0);
    stage_group(group_loop, make_group_entry(loop[0], 1'b1, 1'b0));

    // group entries that start no walk
    group_invalid = group_at(2, 'h63, 0);
    group_parity_low = group_at(2, 'h63, 1);
    group_parity_high = group_at(2, 'h63, 2);
    stage_group(group_invalid, make_group_entry(node_a[0], 1'b0, 1'b0));
    entry = make_group_entry(node_a[0], 1'b1, 1'b0);
    entry[14] = !entry[14];
    stage_group(group_parity_low, entry);
    entry = make_group_entry(node_a[0], 1'b1, 1'b1);
    entry[15] = !entry[15];
    stage_group(group_parity_high, entry);

    // ingress pruning, exclusion and prune-off
    foreach (pruned[i]) pruned[i] = new_node_pointer();
    set_node(pruned[0], make_node(pruned[1], 1'b0, 16'h1301, 32'h1 << 9, 1'b0));
    set_node(pruned[1], make_node(12'h0, 1'b1, 16'h1302, 32'h1 << 9, 1'b0));
    group_pruned = group_at(3, 'h64, 0);
    stage_group(group_pruned, make_group_entry(pruned[0], 1'b1, 1'b0));
    foreach (excluded[i]) excluded[i] = new_node_pointer();
    set_node(excluded[0], make_node(excluded[1], 1'b0, 16'hA5A5, (32'h1 << 2) | (32'h1 << 5), 1'b0));
    set_node(excluded[1], make_node(excluded[2], 1'b0, 16'h5A5A, 32'h1 << 11, 1'b0));
    set_node(excluded[2], make_node(12'h0, 1'b1, 16'hA5A5, (32'h1 << 12) | (32'h1 << 17), 1'b0));
    group_excluded = group_at(3, 'h64, 1);
    stage_group(group_excluded, make_group_entry(excluded[0], 1'b1, 1'b0));
    kept = new_node_pointer();
    set_node(kept, make_node(12'h0, 1'b1, 16'h1401, (32'h1 << 4) | (32'h1 << 14), 1'b1));
    group_kept = group_at(3, 'h64, 2);
    stage_group(group_kept, make_group_entry(kept, 1'b1, 1'b0));
    flush_groups();

    // valid, invalid, bad-parity and untruncated sessions
    set_session(0, make_session(1'b1, 5'd21, 14'd100, 16'hBEEF, 9'h1A5));
    set_session(1, make_session(1'b0, 5'd22, 14'd100, 16'hBEE0, 9'h0F0));
    session = make_session(1'b1, 5'd23, 14'd100, 16'hBEE1, 9'h10F);
    session[45] = !session[45];
    set_session(2, session);
    set_session(3, make_session(1'b1, 5'd7, 14'h3FFF, 16'hBEE2, 9'h155));
    enable_traffic();

    // the longest walk with a mirror copy gives 2,047 x 32 + 1 = 65,505 copies
    desc = make_desc(group_loop);
    desc.mirror = 1'b1;
    desc.session = 5'd3;
    loop_handle = desc.handle;
    send(0, desc);
    wait_cycles(4);

    for (int round = 0; round < 3; round++) begin
      send(0, make_desc(group_a));
      send(1, make_desc(group_b));
      send(0, make_desc(group_bad_head));

      // group_valid clear, with and without a mirror copy
      desc = make_desc(group_a);
      desc.group_valid = 1'b0;
      desc.mirror = 1'b1;
      desc.session = 5'd0;
      desc.length = 14'(round == 0 ? 50 : 3000);
      send(1, desc);
      desc = make_desc(group_b);
      desc.group_valid = 1'b0;
      send(0, desc);

      desc = make_desc(group_invalid);
      desc.mirror = round == 1;
      desc.session = 5'd0;
      send(1, desc);
      desc = make_desc(group_parity_low);
      send(0, desc);
      desc = make_desc(group_parity_high);
      desc.mirror = 1'b1;
      desc.session = 5'd3;
      send(1, desc);

      // sessions that give no mirror copy
      desc = make_desc(group_kept);
      desc.mirror = 1'b1;
      desc.session = 5'(1 + round % 2);
      send(0, desc);

      // every copy pruned
      desc = make_desc(group_pruned);
      desc.in_port = 5'd9;
      send(1, desc);
      desc = make_desc(group_pruned);
      desc.in_port = 5'd10;
      send(0, desc);

      // exclusion
      desc = make_desc(group_excluded);
      desc.excl_valid = 1'b1;
      desc.excl_id = 16'hA5A5;
      send(1, desc);
      desc = make_desc(group_excluded);
      desc.excl_valid = 1'b0;
      desc.excl_id = 16'hA5A5;
      send(0, desc);
      desc = make_desc(group_excluded);
      desc.excl_valid = 1'b1;
      desc.excl_id = 16'h5A5A;
      desc.in_port = 5'd2;
      send(1, desc);
      desc = make_desc(group_excluded);
      desc.excl_valid = 1'b1;
      desc.excl_id = 16'h0000;
      send(0, desc);

      // prune-off keeps the copy to the ingress port
      desc = make_desc(group_kept);
      desc.in_port = 5'd14;
      send(1, desc);
      wait_sent(1000);
      wait_cycles(50);
    end

    wait_done(loop_handle, 20000);
    if (sb.by_handle[loop_handle].copies != 65505)
      fail($sformatf("hop-limit packet counted %0d copies", sb.by_handle[loop_handle].copies));
    quiesce(2000);
    expect_counters("errors");

    // counters are read only
    reg_write(NODE_ERRORS, 32'hFFFF_FFFF);
    reg_write(HOP_LIMITS, 32'h0);
    expect_counters("errors, after writes");
    finish_test();
  endtask

  // slot credit and the count ports
  task automatic test_flow();
    bit [11:0] one_node[4][4];
    bit [11:0] group;
    longint window_start;
    longint accepted_start;
    longint counts_start;
    real descriptor_rate;
    real count_rate;
    max_cycles = 12000;
    start_clean();
    build_traffic_tables(6, 4, 'h41);

    // one-node lists in banks 4w to 4w+3 for walker w, so walkers never meet in a bank
    for (int walker = 0; walker < 4; walker++) begin
      for (int k = 0; k < 4; k++) begin
        one_node[walker][k] = {8'h70, 4'(4 * walker + k)};
        set_node(one_node[walker][k], make_node(12'h0, 1'b1, 16'($urandom), 32'h1 << $urandom_range(31), 1'b0));
        stage_group(group_at(walker, 'h71, k), make_group_entry(one_node[walker][k], 1'b1, 1'b0));
      end
    end
    flush_groups();
    enable_traffic();

    // credit dropped in mid-burst, descriptors withdrawn and gaps
    mirror_percent = 10;
    excl_percent = 10;
    withdraw_percent = 5;
    gap_percent[0] = 10;
    gap_percent[1] = 10;
    credit_low_max = 12;
    credit_high_max = 20;
    set_credits(CREDIT_RANDOM);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(600);
    credit_mode[2] = CREDIT_LOW;
    wait_cycles(150);
    credit_mode[2] = CREDIT_RANDOM;
    wait_cycles(600);
    stop_traffic();
    set_credits(CREDIT_HIGH);
    quiesce(4000);

    // two descriptors and two counts per cycle
    withdraw_percent = 0;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    mirror_percent = 0;
    excl_percent = 0;
    port_groups[0].delete();
    port_groups[1].delete();
    for (int walker = 0; walker < 4; walker++)
      for (int k = 0; k < 4; k++) port_groups[walker / 2].push_back(group_at(walker, 'h71, k));
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(100);
    window_start = cycle;
    accepted_start = accepted_total;
    counts_start = counts_total;
    wait_cycles(1000);
    descriptor_rate = real'(accepted_total - accepted_start) / real'(cycle - window_start);
    count_rate = real'(counts_total - counts_start) / real'(cycle - window_start);
    stop_traffic();
    quiesce(2000);
    $display("FIGURE descriptors_per_cycle %0.3f", descriptor_rate);
    $display("FIGURE counts_per_cycle %0.3f", count_rate);
    $display("FIGURE max_overrun_replicas %0d", max_overrun);
    if (descriptor_rate < 1.95) fail($sformatf("%0.3f descriptors accepted per cycle, expected 2", descriptor_rate));
    if (count_rate < 1.95) fail($sformatf("%0.3f counts per cycle, expected 2", count_rate));
    if (max_overrun < 1) fail("case not reached: no replica arrived after a credit fell");
    lane_rotation();
    finish_test();
  endtask

  // Every walker holds eight copies for each lane while the slots are held, so after the release
  // each lane must serve the four walkers in turn until they run out.
  task automatic lane_rotation();
    bit [11:0] pointer;
    bit [11:0] groups[4];
    bit [3:0] seen;
    for (int walker = 0; walker < 4; walker++) begin
      pointer = {8'h71, 4'(4 * walker)};
      set_node(pointer, make_node(12'h0, 1'b1, 16'h7100 + 16'(walker), 32'hFFFF_FFFF, 1'b1));
      groups[walker] = group_at(walker, 'h79, 0);
      stage_group(groups[walker], make_group_entry(pointer, 1'b1, 1'b0));
    end
    flush_groups();
    set_credits(CREDIT_LOW);
    for (int walker = 0; walker < 4; walker++) send(walker % 2, make_desc(groups[walker]));
    wait_sent(500);
    wait_cycles(100);
    rotation_watch = 1'b1;
    set_credits(CREDIT_HIGH);
    quiesce(1000);
    rotation_watch = 1'b0;
    foreach (lane_walkers[lane]) begin
      if (lane_walkers[lane].size() != 32) begin
        fail($sformatf("slot%0d: %0d replicas after the release, expected 32", lane, lane_walkers[lane].size()));
        continue;
      end
      for (int i = 0; i + 4 <= 28; i++) begin
        seen = '0;
        for (int k = i; k < i + 4; k++) seen[lane_walkers[lane][k]] = 1'b1;
        if (seen != 4'hF) begin
          fail($sformatf("slot%0d: replicas %0d to %0d after the release come from walkers %0d %0d %0d %0d, not from all four in turn",
                         lane, i, i + 3, lane_walkers[lane][i], lane_walkers[lane][i + 1], lane_walkers[lane][i + 2],
                         lane_walkers[lane][i + 3]));
          break;
        end
      end
    end
  endtask

  // the register port under traffic, and the drain procedure
  task automatic test_regport();
    bit [11:0] spare_nodes[6];
    bit [11:0] close_nodes[8];
    bit [11:0] list_long[12];
    bit [11:0] node_x;
    bit [11:0] node_b;
    bit [11:0] group_long;
    bit [11:0] group_g;
    bit [11:0] group_h;
    bit [11:0] used[$];
    bit [15:0] unused[$];
    bit [31:0] data;
    bit [63:0] word;
    bit [31:0] marked[$];
    desc_t desc;
    int index;
    int polls;
    max_cycles = 26000;
    start_clean();
    build_traffic_tables(6, 3, 'h42);

    // walker 3 holds the drain case
    group_long = group_at(3, 'h43, 0);
    group_g = group_at(3, 'h43, 1);
    group_h = group_at(3, 'h43, 2);
    foreach (list_long[i]) list_long[i] = new_node_pointer();
    foreach (list_long[i]) set_node(list_long[i], make_node(i < 11 ? list_long[i + 1] : 12'h0, i == 11, 16'h2000 + 16'(i), 32'h1111_1111, 1'b0));
    node_x = new_node_pointer();
    node_b = new_node_pointer();
    set_node(node_x, make_node(node_b, 1'b0, 16'h3001, (32'h1 << 4) | (32'h1 << 8), 1'b0));
    set_node(node_b, make_node(12'h0, 1'b1, 16'h3002, (32'h1 << 5) | (32'h1 << 12), 1'b0));
    stage_group(group_long, make_group_entry(list_long[0], 1'b1, 1'b0));
    stage_group(group_g, make_group_entry(node_x, 1'b1, 1'b0));
    stage_group(group_h, make_group_entry(node_x, 1'b0, 1'b0));
    flush_groups();

    // registers with no traffic
    expect_read(STATUS, 32'h1);
    reg_write(STATUS, 32'h1);
    expect_read(STATUS, 32'h0);
    expect_read(CONTROL, 32'h0);
    reg_write(CONTROL, 32'hFFFF_FFFF);
    expect_read(CONTROL, 32'h1);
    expect_read(DRAIN, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFE);
    expect_read(STATUS, 32'h0);
    unused.push_back(16'h3007);
    unused.push_back(16'h2840);
    unused.push_back(16'h2FFF);
    unused.push_back(16'h4000);
    unused.push_back(16'hFFFF);
    foreach (unused[i]) begin
      reg_write(unused[i], $urandom);
      expect_read(unused[i], 32'h0);
    end

    // traffic on walkers 0 to 2
    mirror_percent = 10;
    excl_percent = 5;
    credit_low_max = 4;
    credit_high_max = 24;
    set_credits(CREDIT_RANDOM);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(100);
    expect_read(STATUS, 32'h0);

    // write and read back every table
    foreach (spare_nodes[i]) begin
      spare_nodes[i] = {8'hE0, 4'(3 * i)};
      write_entry(node_address(spare_nodes[i]), {$urandom, $urandom});
    end
    for (int t = 0; t < 4; t++) begin
      row_image[t]['hF0 + t] = {$urandom, $urandom};
      write_entry(group_address(t, 'hF0 + t), row_image[t]['hF0 + t]);
    end
    for (int s = 8; s < 11; s++) begin
      write_entry(session_address(s), {$urandom, $urandom});
    end
    foreach (spare_nodes[i]) check_entry(node_address(spare_nodes[i]));
    for (int t = 0; t < 4; t++) check_entry(group_address(t, 'hF0 + t));
    for (int s = 8; s < 11; s++) check_entry(session_address(s));

    // stolen bank and table cycles on entries in use
    for (int i = 0; i < node_slots; i++) used.push_back({8'(8'h20 + i / 16), 4'(i % 16)});
    for (int i = 0; i < 24; i++) begin
      index = $urandom_range(used.size() - 1);
      check_entry(node_address(used[index]));
      void'(sb.model.entry_at(node_address(used[index]), word));
      write_entry(node_address(used[index]), word);
      if (i % 4 == 0) begin
        void'(sb.model.entry_at(group_address(i % 3, 'h42), word));
        write_entry(group_address(i % 3, 'h42), word);
        check_entry(group_address(i % 3, 'h42));
      end
    end
    expect_read(CONTROL, 32'h1);

    // Back-to-back transfers at the shortest gap. Between requests the bus holds writes to live
    // entries and to CONTROL, so a request taken twice or late shows in the tables.
    foreach (close_nodes[i]) begin
      close_nodes[i] = {8'hC0, 4'(i)};
      write_entry(node_address(close_nodes[i]), {$urandom, $urandom});
      idle_addresses.push_back(node_address(close_nodes[i]) | 16'h1);
    end
    idle_addresses.push_back(group_address(1, 'hF1) | 16'h1);
    idle_addresses.push_back(CONTROL);
    tight_transfers = 1'b1;
    for (int i = 0; i < 32; i++) begin
      index = $urandom_range(7);
      case ($urandom_range(3))
        0: write_entry(node_address(close_nodes[index]), {$urandom, $urandom});
        1: check_entry(node_address(close_nodes[index]));
        2: expect_read(CONTROL, 32'h1);
        default: begin
          reg_write(node_address(close_nodes[index]), $urandom);
          expect_read(STATUS, 32'h0, 32'h1);
        end
      endcase
    end
    foreach (close_nodes[i]) check_entry(node_address(close_nodes[i]));
    tight_transfers = 1'b0;
    idle_addresses.delete();
    foreach (close_nodes[i]) check_entry(node_address(close_nodes[i]));
    check_entry(group_address(1, 'hF1));
    expect_read(CONTROL, 32'h1);

    stop_traffic();
    set_credits(CREDIT_HIGH);
    quiesce(4000);
    expect_counters("regport");

    // a marker with nothing in flight clears at once
    reg_write(DRAIN, $urandom);
    expect_read(STATUS, 32'h0);

    // Packets of group G wait behind paused walks with the old head X. The twelve-node lists are
    // longer than a node queue and a lane queue hold, so their walks pause while lane 0 is held.
    credit_mode[0] = CREDIT_LOW;
    for (int i = 0; i < 10; i++) send(0, make_desc(group_long));
    wait_cycles(60);
    for (int i = 0; i < 3; i++) begin
      desc = make_desc(group_g);
      marked.push_back(desc.handle);
      send(1, desc);
    end
    wait_cycles(60);
    foreach (marked[i])
      if (!sb.by_handle.exists(marked[i])) fail("case not reached: a descriptor of group G was not accepted before the marker");

    // unlink X, mark, and poll
    stage_group(group_g, make_group_entry(node_b, 1'b1, 1'b0));
    flush_groups();
    reg_write(DRAIN, 32'h0);
    for (int i = 0; i < 4; i++) begin
      expect_read(STATUS, 32'h2, 32'h2);
      wait_cycles(30);
    end
    credit_mode[0] = CREDIT_HIGH;
    polls = 0;
    do begin
      reg_read(STATUS, data);
      polls++;
      if (polls > 200) begin
        fail("drain busy never cleared");
        break;
      end
    end while (data[1]);

    // reuse X at once, so a marked walk that still read it would send its new ports
    set_node(node_x, make_node(node_b, 1'b0, 16'h3003, (32'h1 << 18) | (32'h1 << 27), 1'b0));
    stage_group(group_h, make_group_entry(node_x, 1'b1, 1'b0));
    flush_groups();
    for (int i = 0; i < 4; i++) begin
      send(0, make_desc(group_h));
      send(1, make_desc(group_g));
    end
    wait_sent(2000);
    quiesce(4000);
    expect_read(STATUS, 32'h0);
    expect_counters("regport, end");
    finish_test();
  endtask

  // Two walkers that meet in one bank are ordered by one cycle count for the whole block, so the
  // winner for a given acceptance cycle is the same in every bank. Walkers 0 and 2 meet in a bank,
  // and walkers 1 and 3 in the opposite bank one cycle later. The loser's count is 8 cycles late.
  function automatic int turn_winner(int pair, int phase);
    int top;
    top = (phase / 8) % 4;
    if (pair == 0) return (top == 1 || top == 2) ? 2 : 0;
    return top >= 2 ? 3 : 1;
  endfunction

  task automatic priority_turns();
    bit [11:0] groups[4][16];
    bit [11:0] pointer;
    desc_t desc;
    bit [31:0] first_handle[$];
    bit [31:0] second_handle[$];
    int trial_pair[$];
    int trial_bank[$];
    int winner[$];
    longint accepted[$];
    packet first;
    packet second;
    longint gap;
    int target;
    int misses;
    int best_misses;
    int best_offset;
    string table_line;

    for (int bank = 0; bank < 16; bank++) begin
      pointer = {8'h78, 4'(bank)};
      set_node(pointer, make_node(12'h0, 1'b1, 16'h7800 + 16'(bank), 32'h1 << (2 * bank + 1), 1'b1));
      for (int walker = 0; walker < 4; walker++) begin
        groups[walker][bank] = group_at(walker, 'h74 + bank / 4, bank % 4);
        stage_group(groups[walker][bank], make_group_entry(pointer, 1'b1, 1'b0));
      end
    end
    flush_groups();

    pair_mode = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int bank = 0; bank < 16; bank++) begin
        target = (4 * round + 5 * bank) % 32;
        wait_cycles(24);
        while (cycle % 32 != target) @(posedge clk);
        for (int pair = 0; pair < 2; pair++) begin
          trial_pair.push_back(pair);
          trial_bank.push_back(pair == 0 ? bank : (bank + 8) % 16);
          desc = make_desc(groups[pair][trial_bank[$]]);
          first_handle.push_back(desc.handle);
          send(0, desc);
          desc = make_desc(groups[pair + 2][trial_bank[$]]);
          second_handle.push_back(desc.handle);
          send(1, desc);
        end
      end
    end
    wait_sent(1000);
    pair_mode = 1'b0;
    quiesce(1000);

    foreach (trial_pair[i]) begin
      first = sb.by_handle[first_handle[i]];
      second = sb.by_handle[second_handle[i]];
      accepted.push_back(first.accepted);
      gap = second.count_cycle - first.count_cycle;
      if (first.accepted != second.accepted)
        fail($sformatf("bench: pair in bank %0d accepted in cycles %0d and %0d", trial_bank[i], first.accepted, second.accepted));
      if (gap >= 4) winner.push_back(trial_pair[i]);
      else if (gap <= -4) winner.push_back(trial_pair[i] + 2);
      else begin
        winner.push_back(-1);
        fail($sformatf("walkers %0d and %0d did not meet in bank %0d (counts %0d cycles apart)",
                       trial_pair[i], trial_pair[i] + 2, trial_bank[i], gap));
      end
    end

    // one offset between acceptance and the priority count must fit every bank
    best_misses = winner.size() + 1;
    best_offset = 0;
    for (int offset = 0; offset < 32; offset++) begin
      misses = 0;
      foreach (winner[i]) if (winner[i] != turn_winner(trial_pair[i], int'((accepted[i] + offset) % 32))) misses++;
      if (misses < best_misses) begin
        best_misses = misses;
        best_offset = offset;
      end
    end
    $display("priority turns: %0d pairs, best offset %0d, %0d winners off the rotation", winner.size(), best_offset, best_misses);
    if (best_misses > 0) begin
      for (int bank = 0; bank < 16; bank++) begin
        table_line = "";
        foreach (winner[i]) begin
          if (trial_bank[i] != bank) continue;
          table_line = {table_line, $sformatf(" %0d:%0d%s", int'(accepted[i] % 32), winner[i],
                        winner[i] == turn_winner(trial_pair[i], int'((accepted[i] + best_offset) % 32)) ? "" : "*")};
        end
        $display("bank %0d, phase:winner%s", bank, table_line);
      end
      fail($sformatf("bank winners follow no single priority rotation (%0d of %0d off)", best_misses, winner.size()));
    end
  endtask

  // every head in bank 0, where the rotating priority bounds each count
  task automatic test_arbitration();
    bit [11:0] heads[4];
    bit [11:0] groups[8];
    desc_t desc;
    longint single;
    max_cycles = 16000;
    start_clean();
    foreach (heads[i]) begin
      heads[i] = {8'(8'h70 + i), 4'h0};
      set_node(heads[i], make_node(12'h0, 1'b1, 16'h7000 + 16'(i), 32'h1 << (5 * i + 3), 1'b0));
    end
    for (int walker = 0; walker < 4; walker++) begin
      for (int k = 0; k < 2; k++) begin
        groups[2 * walker + k] = group_at(walker, 'h72, k);
        stage_group(groups[2 * walker + k], make_group_entry(heads[(walker + k) % 4], 1'b1, 1'b0));
      end
    end
    flush_groups();
    enable_traffic();

    // latency without contention
    single = 0;
    for (int walker = 0; walker < 4; walker++) begin
      desc = make_desc(groups[2 * walker]);
      send(0, desc);
      wait_done(desc.handle, 500);
      if (sb.by_handle[desc.handle].count_cycle - sb.by_handle[desc.handle].accepted > single)
        single = sb.by_handle[desc.handle].count_cycle - sb.by_handle[desc.handle].accepted;
    end

    // With eight packets in flight per walker, a read is granted within four tries (24 cycles of
    // refusals), a context waits at most 8 cycles for an issue slot, and two walkers share a count port.
    latency_bound = single + 24 + 8 + 8;
    latency_max = 0;
    walker_limit = 8;
    foreach (groups[i]) begin
      port_groups[0].push_back(groups[i]);
      port_groups[1].push_back(groups[i]);
    end
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(2500);
    stop_traffic();
    quiesce(2000);
    $display("uncontended count latency %0d cycles, bound %0d", single, latency_bound);
    $display("FIGURE arbitration_max_count_cycles %0d", latency_max);

    walker_limit = 0;
    port_groups[0].delete();
    port_groups[1].delete();
    priority_turns();
    finish_test();
  endtask

  // resets alone and together, from a random state, in mid-traffic
  task automatic test_resets();
    bit [31:0] data;
    bit [11:0] probe;
    bit [11:0] group_bad;
    bit [15:0] entry;
    bit [31:0] last_handle;
    desc_t desc;
    bit ok;
    max_cycles = 60000;

    // random state first, then both resets at their minimum length
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(12);
    #(0.5 * period_ns);
    fork
      core_reset(32);
      cfg_reset(4);
    join_none
    @(posedge cfg_rst_n);
    // a request in the first configuration cycle after the reset waits for the core
    expect_read(STATUS, 32'h1);
    expect_read(CONTROL, 32'h0);
    wait(rst_n);
    expect_counters("after the first reset");
    build_traffic_tables(6, 4, 'h44);
    group_bad = group_at(1, 'h45, 3);
    entry = make_group_entry(12'h0, 1'b1, 1'b0);
    entry[15] = !entry[15];
    stage_group(group_bad, entry);
    flush_groups();
    set_session(5, make_session(1'b0, 5'd1, 14'd64, 16'h0, 9'h0));
    probe = new_node_pointer();
    set_node(probe, make_node(12'h0, 1'b1, 16'h4444, 32'h1, 1'b0));
    reg_write(STATUS, 32'h1);

    // traffic waits at the port until it is enabled
    mirror_percent = 10;
    excl_percent = 10;
    credit_low_max = 6;
    credit_high_max = 20;
    set_credits(CREDIT_RANDOM);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(20);
    if (accepted_total != 0) fail("descriptor accepted before traffic was enabled");
    enable_traffic();
    wait_cycles(300);

    // errors counted before the reset, to see the counters clear
    for (int i = 0; i < 3; i++) begin
      desc = make_desc(group_bad);
      if (i < 2) begin
        desc.mirror = 1'b1;
        desc.session = 5'd5;
      end
      send(i % 2, desc);
      last_handle = desc.handle;
    end
    wait_done(last_handle, 500);
    wait_cycles(20);
    expect_counters("before a core reset");
    if (sb.group_errors != 3 || sb.session_misses != 2) fail("bench: error descriptors not counted");

    // core reset alone in mid-traffic, enable in the first cycle after it
    @(posedge clk);
    #(0.6 * period_ns);
    core_reset(32);
    enable_traffic();
    expect_read(STATUS, 32'h1, 32'h1);
    reg_write(STATUS, 32'h1);
    expect_read(STATUS, 32'h0, 32'h1);
    expect_counters("after a core reset");
    wait_cycles(300);

    // configuration reset alone in mid-traffic, cutting a read and then a write
    fork
      begin
        reg_read(node_address(probe), data);
        if (data != table_word(node_address(probe))) fail($sformatf("read after a configuration reset gave %h", data));
      end
      begin
        @(req_raised);
        wait_cfg_cycles(2);
        #(0.3);
        cfg_reset(4);
      end
    join
    expect_read(STATUS, 32'h1, 32'h1);
    expect_read(CONTROL, 32'h1);
    reg_write(STATUS, 32'h1);
    fork
      write_entry(node_address(probe), make_node(12'h0, 1'b1, 16'h4445, 32'h2, 1'b0));
      begin
        @(req_raised);
        @(req_raised);
        wait_cfg_cycles(5);
        #(0.3);
        cfg_reset(4);
      end
    join
    check_entry(node_address(probe));
    wait_cycles(200);

    // both resets together at minimum length, core first and then configuration first
    @(posedge clk);
    #(0.3 * period_ns);
    fork
      core_reset(32);
      begin
        #(3.0);
        cfg_reset(4);
      end
    join
    // a transfer in the first configuration cycle after the reset
    reg_transfer(1'b1, CONTROL, 32'h1, data, ok);
    if (!ok) fail("transfer after the resets abandoned");
    wait_cycles(300);
    @(posedge cfg_clk);
    #(0.7);
    fork
      cfg_reset(4);
      begin
        #(4.1);
        core_reset(32);
      end
    join
    enable_traffic();
    expect_counters("after both resets");
    wait_cycles(300);

    // a core reset during a configuration reset
    fork
      cfg_reset(8);
      begin
        #(6.3);
        core_reset(33);
      end
    join
    enable_traffic();
    wait_cycles(300);
    request_in_cfg_reset();
    wait_cycles(300);
    requests_in_cfg_reset();
    core_release_sweep();
    ack_held_in_cfg_reset();
    finish_test();
  endtask

  // A read is acknowledged and the host is slow to lower reg_req, so reg_ack stays high until
  // cfg_rst_n falls between two edges. The monitor judges reg_ack at the fourth edge.
  task automatic ack_held_in_cfg_reset();
    int waited;
    while (reg_busy) @(posedge cfg_clk);
    reg_busy = 1'b1;
    @(posedge cfg_clk);
    #(cfg_drive_ns);
    reg_addr = CONTROL;
    reg_we = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited <= 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (!reg_ack) fail("no reg_ack for the read held into a configuration reset");
    if (reg_rdata != 32'h1) fail($sformatf("CONTROL reads %h with the request held, expected 1", reg_rdata));
    wait_cfg_cycles(3);
    if (!reg_ack) fail("case not reached: reg_ack fell while reg_req was held high");

    #(1.3);
    cfg_rst_n = 1'b0;
    wait_cfg_cycles(5);
    #(cfg_drive_ns);
    reg_req = 1'b0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    cfg_rst_n = 1'b1;
    wait_cfg_cycles(4);
    reg_busy = 1'b0;
    expect_read(CONTROL, 32'h1);
  endtask

  localparam int EARLY_DROP_FIRST = 0;
  localparam int EARLY_DROP_SECOND = 1;
  localparam int LATE_DROP_SECOND = 2;

  // A core reset that ends while cfg_rst_n falls, with a read waiting for the
  // core and the host switching to a CONTROL write at the fall. No request of
  // the configuration reset may be performed (interface, Transfers), at any
  // offset of the core reset's release.
  task automatic core_release_sweep();
    bit [31:0] data;
    real lead;
    int hits;
    stop_traffic();
    quiesce(4000);
    reg_write(CONTROL, 32'h0);
    hits = 0;
    for (int step = 0; step <= 50; step++) begin
      lead = 0.95 + 0.075 * step;
      while (reg_busy) @(posedge cfg_clk);
      reg_busy = 1'b1;
      @(posedge clk);
      #(0.3);
      rst_n = 1'b0;
      wait_cfg_cycles(2);
      #(cfg_drive_ns);
      reg_addr = CONTROL;
      reg_we = 1'b0;
      reg_wdata = '0;
      reg_req = 1'b1;
      wait_cfg_cycles(8);
      // at a cfg_clk edge: the next edge is 5.0 ns away, the fall 0.3 ns before it
      #(4.7 - lead);
      rst_n = 1'b1;
      #(lead);
      cfg_rst_n = 1'b0;
      reg_we = 1'b1;
      reg_wdata = 32'h1;
      ack_watched = 1'b0;
      ack_watch = 1'b1;
      wait_cfg_cycles(2);
      #(cfg_drive_ns);
      reg_req = 1'b0;
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
      wait_cfg_cycles(2);
      #(cfg_drive_ns);
      cfg_rst_n = 1'b1;
      wait_cfg_cycles(8);
      ack_watch = 1'b0;
      reg_busy = 1'b0;
      if (ack_watched) fail($sformatf("core release %0.2f ns before the fall: reg_ack rose for the request of the configuration reset", lead));
      reg_read(CONTROL, data);
      if (data != 0) begin
        hits++;
        fail($sformatf("core release %0.2f ns before the fall: CONTROL reads %h after a write presented in the configuration reset", lead, data));
        reg_write(CONTROL, 32'h0);
      end
    end
    $display("core release sweep: %0d of 51 offsets took the write", hits);
    enable_traffic();
  endtask

  // Requests raised after cfg_rst_n falls, with traffic enable clear: a CONTROL write, a low word
  // into the staging register, and high words to a node and to a group row. Each is presented
  // before the first rising edge of the reset or first sampled at the second, and dropped before
  // the release. None may take effect or be acknowledged.
  task automatic requests_in_cfg_reset();
    bit [11:0] target;
    bit [11:0] committed;
    bit [15:0] row_address;
    bit [31:0] data;
    stop_traffic();
    set_credits(CREDIT_HIGH);
    quiesce(4000);
    reg_write(CONTROL, 32'h0);
    target = new_node_pointer();
    committed = new_node_pointer();
    row_address = group_address(2, 'hA6);
    for (int timing = EARLY_DROP_FIRST; timing <= LATE_DROP_SECOND; timing++) begin
      request_in_reset(timing, CONTROL, 32'h1);
      reg_read(CONTROL, data);
      if (data != 0) begin
        fail($sformatf("CONTROL reads %h after a write presented in a configuration reset", data));
        reg_write(CONTROL, 32'h0);
      end

      // the staging register keeps its word, so a commit alone uses it
      write_entry(node_address(target), {$urandom, $urandom});
      request_in_reset(timing, node_address(committed), $urandom);
      reg_write(node_address(committed) | 16'h1, $urandom);
      check_entry(node_address(committed));

      write_entry(node_address(target), {$urandom, $urandom});
      request_in_reset(timing, node_address(target) | 16'h1, ~table_word(node_address(target) | 16'h1));
      check_entry(node_address(target));

      row_image[2]['hA6] = {$urandom, $urandom};
      write_entry(row_address, row_image[2]['hA6]);
      request_in_reset(timing, row_address | 16'h1, ~table_word(row_address | 16'h1));
      check_entry(row_address);
    end

    // ordinary transfers and traffic afterwards
    expect_read(CONTROL, 32'h0);
    enable_traffic();
    expect_read(CONTROL, 32'h1);
    set_credits(CREDIT_RANDOM);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(300);
  endtask

  task automatic request_in_reset(int timing, bit [15:0] address, bit [31:0] data);
    int edges;
    $display("write of %h to %h in a configuration reset, %s", data, address,
             timing == EARLY_DROP_FIRST ? "before the first edge, dropped after it" :
             timing == EARLY_DROP_SECOND ? "before the first edge, dropped after the second" :
             "first sampled at the second edge");
    while (reg_busy) @(posedge cfg_clk);
    reg_busy = 1'b1;
    @(posedge cfg_clk);
    #(1.3);
    ack_watched = 1'b0;
    ack_watch = 1'b1;
    cfg_rst_n = 1'b0;
    if (timing != LATE_DROP_SECOND) begin
      #(0.5);
      reg_addr = address;
      reg_we = 1'b1;
      reg_wdata = data;
      reg_req = 1'b1;
    end
    @(posedge cfg_clk);
    edges = 1;
    #(cfg_drive_ns);
    if (timing == LATE_DROP_SECOND) begin
      reg_addr = address;
      reg_we = 1'b1;
      reg_wdata = data;
      reg_req = 1'b1;
    end else if (timing == EARLY_DROP_FIRST) begin
      reg_req = 1'b0;
    end
    if (timing != EARLY_DROP_FIRST) begin
      @(posedge cfg_clk);
      edges++;
      #(cfg_drive_ns);
      reg_req = 1'b0;
    end
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    repeat (4 - edges) @(posedge cfg_clk);
    #(cfg_drive_ns);
    cfg_rst_n = 1'b1;

    // ready and the tables are judged once the core has had time to act
    wait_cfg_cycles(8);
    ack_watch = 1'b0;
    if (ack_watched) fail($sformatf("reg_ack rose for the write of %h presented in the configuration reset", address));
    reg_busy = 1'b0;
  endtask

  // A read waits for the core in its reset. The host abandons it with a configuration reset and at
  // once presents a write that sets traffic enable, and the core leaves its reset a few cycles later.
  // The write must not be taken before the configuration reset ends, so ready stays low until then.
  task automatic request_in_cfg_reset();
    int waited;
    while (reg_busy) @(posedge cfg_clk);
    reg_busy = 1'b1;
    @(posedge cfg_clk);
    #(0.3);
    core_fall_ns = $realtime;
    rst_n = 1'b0;
    wait_cfg_cycles(2);
    #(cfg_drive_ns);
    reg_addr = CONTROL;
    reg_we = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    wait_cfg_cycles(6);
    #(2.0 * cfg_half_ns - 0.5);
    cfg_rst_n = 1'b0;
    reg_we = 1'b1;
    reg_wdata = 32'h1;
    #(2.0);
    rst_n = 1'b1;
    wait_cfg_cycles(6);
    #(cfg_drive_ns);
    if (enable_state != OFF) fail("bench: traffic enable not clear in the configuration reset");
    enable_state = UNKNOWN;
    control_pending = 1'b1;
    cfg_rst_n = 1'b1;

    // the write is taken once both domains are out of reset
    waited = 0;
    while (!reg_ack) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 200) begin
        fail("no reg_ack for the write presented in the configuration reset");
        break;
      end
    end
    if (reg_rdata != 0) fail($sformatf("reg_rdata %h during the acknowledge of a write", reg_rdata));
    on_acknowledge(1'b1, CONTROL, 32'h1);
    #(cfg_drive_ns);
    reg_req = 1'b0;
    while (reg_ack) @(posedge cfg_clk);
    reg_busy = 1'b0;
    expect_read(CONTROL, 32'h1);
  endtask

  // a core reset in every cycle of a register transfer
  task automatic cut_transfer(int offset, bit we, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata);
    bit ok;
    fork
      begin
        reg_transfer(we, address, data, rdata, ok);
        if (!ok) fail("transfer abandoned");
      end
      begin
        @(req_raised);
        repeat (offset) @(posedge clk);
        #(0.5 * period_ns);
        core_reset(32);
      end
    join
  endtask

  task automatic test_reset_transfer();
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit [15:0] address;
    bit [63:0] value;
    longint start;
    int length;
    max_cycles = 40000;
    start_clean();

    // length of one transfer in core cycles
    set_node(12'h800, make_node(12'h0, 1'b1, 16'h0, 32'h0, 1'b0));
    start = cycle;
    reg_write(node_address(12'h800) | 16'h1, 32'h1234_5678);
    length = int'(cycle - start) + 2;
    $display("FIGURE transfer_cycles %0d", length);

    for (int offset = 0; offset <= length; offset++) begin
      case (offset % 3)
        0: address = node_address({8'(8'h80 + offset / 16), 4'(offset % 16)});
        1: address = group_address(offset % 4, 'h90 + offset);
        default: address = session_address(offset % 32);
      endcase

      // commit cut by the reset
      low = $urandom;
      high = $urandom;
      reg_write(address, low);
      cut_transfer(offset, 1'b1, address | 16'h1, high, data);
      if (!sb.model.entry_at(address, value)) fail("bench: entry not committed");
      check_entry(address);

      // read cut by the reset
      cut_transfer(offset, 1'b0, address | 16'h1, 32'h0, data);
      if (data != table_word(address | 16'h1)) fail($sformatf("read of %h cut at cycle %0d gave %h, expected %h",
                                                             address | 16'h1, offset, data, table_word(address | 16'h1)));

      // staging write cut by the reset
      low = $urandom;
      high = $urandom;
      cut_transfer(offset, 1'b1, address, low, data);
      reg_write(address | 16'h1, high);
      check_entry(address);
    end

    // low word, a whole core reset, then the high word
    low = $urandom;
    high = $urandom;
    reg_write(node_address(12'h801), low);
    @(posedge clk);
    #(0.5 * period_ns);
    core_reset(32);
    reg_write(node_address(12'h801) | 16'h1, high);
    expect_read(node_address(12'h801), low);
    expect_read(node_address(12'h801) | 16'h1, high);
    expect_read(STATUS, 32'h1, 32'h1);
    finish_test();
  endtask

  // a list of the given length on fresh nodes, with copies on every lane or one copy a node
  task automatic build_list(int length, output bit [11:0] head, input bit single = 1'b0);
    bit [11:0] pointers[$];
    bit [15:0] rid;
    for (int i = 0; i < length; i++) pointers.push_back(new_node_pointer());
    for (int i = 0; i < length; i++) begin
      rid = 16'($urandom);
      rids_in_use.push_back(rid);
      set_node(pointers[i], make_node(i < length - 1 ? pointers[i + 1] : 12'($urandom), i == length - 1, rid,
                                      single ? 32'h1 << $urandom_range(31) : spread_ports(), single || $urandom_range(4) == 0));
    end
    head = pointers[0];
  endtask

  // packets without a walk wait in backed-up walker queues among long lists
  task automatic test_backlog();
    bit [11:0] head;
    bit [11:0] groups[4][6];
    bit [15:0] entry;
    desc_t desc;
    int kind;
    int stalled;
    int index;
    max_cycles = 40000;
    start_clean();

    // a walk from a zero head would make copies
    set_node(12'h000, make_node(12'h0, 1'b1, 16'h0F0F, 32'h0000_0F00, 1'b0));

    // per walker: lists of 6, 11 and 2 nodes, a group with no list, and a bad entry that points at a list
    for (int walker = 0; walker < 4; walker++) begin
      for (int kind_index = 0; kind_index < 5; kind_index++)
        groups[walker][kind_index] = group_at(walker, 'h48 + kind_index / 4, kind_index % 4);
      build_list(6, head);
      stage_group(groups[walker][0], make_group_entry(head, 1'b1, 1'b0));
      build_list(11, head);
      stage_group(groups[walker][1], make_group_entry(head, 1'b1, 1'b1));
      build_list(2, head);
      stage_group(groups[walker][2], make_group_entry(head, 1'b1, 1'b0));
      stage_group(groups[walker][3], make_group_entry(head, 1'b0, 1'b0));
      entry = make_group_entry(head, 1'b1, 1'b0);
      entry[14 + walker % 2] = !entry[14 + walker % 2];
      stage_group(groups[walker][4], entry);
      groups[walker][5] = groups[walker][1];
    end
    flush_groups();
    set_session(0, make_session(1'b1, 5'd6, 14'd128, 16'h6000, 9'h066));
    set_session(1, make_session(1'b1, 5'd17, 14'd1500, 16'h6001, 9'h111));
    set_session(2, make_session(1'b0, 5'd3, 14'd64, 16'h6002, 9'h0));
    sessions_in_use.push_back(0);
    sessions_in_use.push_back(1);
    sessions_in_use.push_back(2);
    enable_traffic();

    // Every context takes a long list while the slots are held, so the walker queues fill behind
    // them. The sixth kind is a descriptor of a group with a list but group_valid clear.
    set_credits(CREDIT_LOW);
    for (int i = 0; i < 26; i++) begin
      for (int walker = 0; walker < 4; walker++) begin
        if (i < 9) kind = i % 2;
        else kind = $urandom_range(9) < 6 ? 3 + $urandom_range(2) : $urandom_range(2);
        desc = make_desc(groups[walker][kind]);
        if (kind == 5) desc.group_valid = 1'b0;
        if (kind >= 3 && $urandom_range(2) == 0) begin
          desc.mirror = 1'b1;
          desc.session = 5'($urandom_range(2));
        end
        send((i + walker) % 2, desc);
      end
    end
    stalled = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (ing0_valid && !ing0_ready) stalled++;
    end
    if (stalled < 200) fail($sformatf("case not reached: port 0 stalled in only %0d of 400 cycles with the slots held", stalled));

    // release one lane at a time, then in long random runs
    for (int lane = 0; lane < 4; lane++) begin
      credit_mode[lane] = CREDIT_HIGH;
      wait_cycles(40);
      credit_mode[lane] = CREDIT_LOW;
      wait_cycles(40);
    end
    credit_low_max = 90;
    credit_high_max = 12;
    set_credits(CREDIT_RANDOM);
    wait_sent(6000);
    set_credits(CREDIT_HIGH);
    quiesce(6000);
    expect_counters("backlog, held slots");

    // the same mix from the generator, with the slots mostly held
    for (int walker = 0; walker < 4; walker++) begin
      for (int kind_index = 0; kind_index < 5; kind_index++) begin
        port_groups[0].push_back(groups[walker][kind_index]);
        port_groups[1].push_back(groups[walker][(kind_index + 1) % 5]);
      end
    end
    no_walk_percent = 30;
    mirror_percent = 25;
    excl_percent = 10;
    credit_low_max = 70;
    credit_high_max = 10;
    set_credits(CREDIT_RANDOM);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;

    // node reads on the register port refuse walker reads, some of them for paused walks
    fork
      begin
        wait_cycles(2500);
        credit_low_max = 8;
        credit_high_max = 3;
        wait_cycles(1500);
      end
      begin
        for (int i = 0; i < 24; i++) begin
          index = $urandom_range(node_slots - 1);
          check_entry(node_address({8'(8'h20 + index / 16), 4'(index % 16)}));
        end
      end
    join
    stop_traffic();
    set_credits(CREDIT_HIGH);
    quiesce(6000);
    expect_counters("backlog, generator");

    // walker 0 alone with one copy a node, so that several paused walks become ready close together
    port_groups[0].delete();
    port_groups[1].delete();
    for (int i = 0; i < 8; i++) begin
      build_list(3 + i, head, 1'b1);
      stage_group(group_at(0, 'h4B + i / 4, i % 4), make_group_entry(head, 1'b1, 1'b0));
      port_groups[i % 2].push_back(group_at(0, 'h4B + i / 4, i % 4));
    end
    flush_groups();
    no_walk_percent = 5;
    mirror_percent = 5;
    excl_percent = 0;
    credit_low_max = 12;
    credit_high_max = 6;
    set_credits(CREDIT_RANDOM);
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(1500);
    credit_low_max = 40;
    credit_high_max = 4;
    wait_cycles(1500);
    stop_traffic();
    set_credits(CREDIT_HIGH);
    quiesce(6000);

    // Held slots pause the walks of walker 0, and the release makes two paused contexts ready in one
    // cycle: contexts 6 and 7 in the first two rounds, where the older one becomes ready first and
    // then last, and contexts 0 and 3 in the third, where a list that starts at the release takes the
    // issue slot in the cycle that context 0 becomes ready. Each context must resume its own walk, so
    // the older one is picked and the younger waits.
    for (int length = 1; length <= 10; length++) begin
      build_lane_list(length, head);
      lane_groups[length] = group_at(0, 'h4D + length / 4, length % 4);
      stage_group(lane_groups[length], make_group_entry(head, 1'b1, 1'b0));
    end
    flush_groups();
    wait_cycles(20);
    ready_round({8, 3, 6, 3, 4, 1, 1, 1, 8, 4, 6, 10, 8, 4}, {11, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, 22, 0, 0);
    ready_round({4, 5, 8, 1, 4, 4, 1, 8, 8, 5, 4, 10, 1, 10}, {6, 0, 9, 5, 0, 11, 0, 1, 14, 4, 0, 0, 0, 0}, 38, 8, 9);
    ready_round({1, 8, 6, 1, 1, 1, 1, 1, 2, 7, 9, 4, 9, 2, 3}, {0, 0, 13, 0, 10, 0, 0, 0, 6, 7, 0, 0, 0, 0, 0}, 35, 0, 0);
    finish_test();
  endtask

  // one copy a node, all on lane 0, so that the held credit stops every node
  task automatic build_lane_list(int length, output bit [11:0] head);
    bit [11:0] pointers[$];
    for (int i = 0; i < length; i++) pointers.push_back(new_node_pointer());
    for (int i = 0; i < length; i++)
      set_node(pointers[i], make_node(i < length - 1 ? pointers[i + 1] : 12'h0, i == length - 1, 16'(16 * length + i),
                                      32'h1 << (4 * ((i + length) % 8)), 1'b1));
    head = pointers[0];
  endtask

  // Packets of the given list lengths are sent with the slots held, then the slots are released,
  // held again once if a high run is given, and released. The timing is exact, so every step waits
  // on the core clock.
  task automatic ready_round(int lengths[$], int gaps[$], int hold, int high_run, int low_run);
    set_credits(CREDIT_LOW);
    foreach (lengths[i]) begin
      send(0, make_desc(lane_groups[lengths[i]]));
      if (gaps[i] > 0) wait_cycles(gaps[i]);
    end
    wait_cycles(hold);
    set_credits(CREDIT_HIGH);
    if (high_run > 0) begin
      wait_cycles(high_run);
      set_credits(CREDIT_LOW);
      wait_cycles(low_run);
      set_credits(CREDIT_HIGH);
    end
    wait_sent(2000);
    set_credits(CREDIT_HIGH);
    quiesce(4000);
    wait_cycles(20);
  endtask

  // drain status with marked walks held in the contexts while later packets start
  task automatic drain_round(bit [11:0] hold_groups[4], bit [11:0] short_groups[4], int marked_holds,
                             int marked_shorts, int later_shorts, int later_holds, bit second_marker);
    bit [31:0] marked[$];
    bit [31:0] data;
    desc_t desc;
    bit all_counted;
    int after_counted;
    int polls;

    set_credits(CREDIT_LOW);
    expect_read(STATUS, 32'h0, 32'h2);
    for (int i = 0; i < marked_holds + marked_shorts; i++) begin
      for (int walker = 0; walker < 4; walker++) begin
        desc = make_desc(i < marked_holds ? hold_groups[walker] : short_groups[walker]);
        marked.push_back(desc.handle);
        send((i + walker) % 2, desc);
      end
    end
    wait_sent(2000);
    wait_cycles(80);
    reg_write(DRAIN, $urandom);

    // later packets start in free contexts, or wait at the head of the walker queues
    for (int i = 0; i < later_shorts + later_holds; i++) begin
      for (int walker = 0; walker < 4; walker++) begin
        desc = make_desc(i < later_shorts ? short_groups[walker] : hold_groups[walker]);
        if (second_marker) marked.push_back(desc.handle);
        send((i + walker) % 2, desc);
      end
    end
    wait_cycles(100);
    if (second_marker) begin
      wait_sent(2000);
      wait_cycles(20);
      reg_write(DRAIN, $urandom);
      for (int walker = 0; walker < 4; walker++) send(walker % 2, make_desc(short_groups[walker]));
      wait_cycles(60);
    end

    // the held walks cannot have ended
    for (int i = 0; i < 3; i++) begin
      expect_read(STATUS, 32'h2, 32'h2);
      wait_cycles(40);
    end

    set_credits(CREDIT_HIGH);
    polls = 0;
    after_counted = 0;
    do begin
      all_counted = 1'b1;
      foreach (marked[i]) if (!sb.by_handle.exists(marked[i]) || !sb.by_handle[marked[i]].counted) all_counted = 1'b0;
      reg_read(STATUS, data);
      polls++;
      if (all_counted && data[1]) after_counted++;
      if (after_counted > 1) begin
        fail("drain busy still set after every marked packet was counted");
        break;
      end
      if (polls > 300) begin
        fail("drain busy never cleared");
        break;
      end
    end while (data[1]);
    wait_sent(4000);
    quiesce(6000);
  endtask

  task automatic test_drain();
    bit [11:0] hold_groups[4];
    bit [11:0] short_groups[4];
    bit [11:0] pointers[14];
    bit [11:0] head;
    max_cycles = 30000;
    start_clean();

    // fourteen nodes of one copy each outlast a node queue, a lane queue and the credit overrun
    for (int walker = 0; walker < 4; walker++) begin
      foreach (pointers[i]) pointers[i] = new_node_pointer();
      foreach (pointers[i])
        set_node(pointers[i], make_node(i < 13 ? pointers[i + 1] : 12'h0, i == 13, 16'h5000 + 16'(16 * walker + i),
                                        32'h1 << (4 * (i % 8) + walker), 1'b1));
      hold_groups[walker] = group_at(walker, 'h4A, 0);
      stage_group(hold_groups[walker], make_group_entry(pointers[0], 1'b1, 1'b0));
      build_list(1 + walker % 2, head);
      short_groups[walker] = group_at(walker, 'h4A, 1);
      stage_group(short_groups[walker], make_group_entry(head, 1'b1, 1'b0));
    end
    flush_groups();
    enable_traffic();

    // every context holds a marked walk, then some, then a few
    drain_round(hold_groups, short_groups, 8, 3, 4, 2, 1'b0);
    drain_round(hold_groups, short_groups, 5, 0, 6, 2, 1'b1);
    drain_round(hold_groups, short_groups, 3, 2, 8, 0, 1'b0);
    drain_round(hold_groups, short_groups, 7, 0, 3, 3, 1'b0);
    expect_read(STATUS, 32'h0, 32'h2);
    second_walk_drain(2);
    expect_read(STATUS, 32'h0, 32'h2);
    finish_test();
  endtask

  // Two packets of one group with four-node lists while every credit is low. The first fills its
  // context's node queue and its first node waits in the lane queues. The second arrives while the
  // other contexts stand empty, so both walks must have read their four nodes, and ended, long
  // before the marker: drain busy reads 0 (specification, The walk pipeline).
  task automatic second_walk_drain(int walker);
    bit [11:0] group;
    bit [11:0] pointers[4];
    desc_t first;
    desc_t second;
    longint start;
    longint marked;
    bit [31:0] data;
    foreach (pointers[i]) pointers[i] = new_node_pointer();
    foreach (pointers[i])
      set_node(pointers[i], make_node(i < 3 ? pointers[i + 1] : 12'h0, i == 3, 16'h5800 + 16'(i), lane_ports(4, 4), 1'b1));
    group = group_at(walker, 'h4C, 0);
    stage_group(group, make_group_entry(pointers[0], 1'b1, 1'b0));
    flush_groups();

    set_credits(CREDIT_LOW);
    wait_cycles(10);
    first = make_desc(group);
    send(0, first);
    wait_sent(100);
    start = sb.by_handle[first.handle].accepted;
    while (cycle < start + 99) begin
      @(posedge clk);
      #(0.1);
    end
    second = make_desc(group);
    send(1, second);
    wait_sent(100);
    while (cycle < start + 500) @(posedge clk);
    reg_write(DRAIN, $urandom);
    marked = cycle;
    $display("held walks: second packet accepted %0d cycles after the first, marker acknowledged %0d cycles after the first",
             sb.by_handle[second.handle].accepted - start, marked - start);
    for (int i = 0; i < 4; i++) begin
      reg_read(STATUS, data);
      $display("held walks: STATUS poll %0d reads %h", i + 1, data);
      if (data[1])
        fail($sformatf("drain busy reads 1 at poll %0d, %0d cycles after the second packet of four nodes was accepted, while every credit is low",
                       i + 1, cycle - sb.by_handle[second.handle].accepted));
    end

    set_credits(CREDIT_HIGH);
    wait_done(second.handle, 2000);
    quiesce(2000);
  endtask

endmodule
