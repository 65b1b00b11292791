module reg_cfg_miter (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_allow,
  input  logic        core_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_request
);

  // outputs of the configuration side
  typedef struct packed {
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        cfg_req;
    logic        cfg_we;
    logic [15:0] cfg_addr;
    logic [31:0] cfg_wdata;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  // The core side and both reset synchronizer outputs are free inputs, so
  // every order of resets, acknowledges and read data is covered.
  pre_reg_cfg original (
    .cfg_clk    (cfg_clk),
    .cfg_reset  (cfg_reset),
    .cfg_allow  (cfg_allow),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (original_out.reg_ack),
    .reg_rdata  (original_out.reg_rdata),
    .cfg_req    (original_out.cfg_req),
    .cfg_we     (original_out.cfg_we),
    .cfg_addr   (original_out.cfg_addr),
    .cfg_wdata  (original_out.cfg_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_request (core_request)
  );

  pre_reg_cfg_mutant mutant (
    .cfg_clk    (cfg_clk),
    .cfg_reset  (cfg_reset),
    .cfg_allow  (cfg_allow),
    .core_reset (core_reset),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (mutant_out.reg_ack),
    .reg_rdata  (mutant_out.reg_rdata),
    .cfg_req    (mutant_out.cfg_req),
    .cfg_we     (mutant_out.cfg_we),
    .cfg_addr   (mutant_out.cfg_addr),
    .cfg_wdata  (mutant_out.cfg_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_request (core_request)
  );

  logic first_cycle = 1'b1;

  always_ff @(posedge cfg_clk) begin
    first_cycle <= 1'b0;
  end

  // Both copies power up alike, in any state, during a configuration reset.
  always_comb begin
    if (first_cycle) begin
      assume (cfg_reset && !cfg_allow);
      assume (original.cfg_req == mutant.cfg_req);
      assume (original.reg_ack == mutant.reg_ack);
      assume (original.reg_rdata == mutant.reg_rdata);
      assume (original.cfg_we == mutant.cfg_we);
      assume (original.cfg_addr == mutant.cfg_addr);
      assume (original.cfg_wdata == mutant.cfg_wdata);
      assume (original.reset_seen == mutant.reset_seen);
      assume (original.u_ack_sync.stage1 == mutant.u_ack_sync.stage1);
      assume (original.u_ack_sync.stage2 == mutant.u_ack_sync.stage2);
      assume (original.u_reset_sync.stage1 == mutant.u_reset_sync.stage1);
      assume (original.u_reset_sync.stage2 == mutant.u_reset_sync.stage2);
      assume (original.u_request_sync.stage1 == mutant.u_request_sync.stage1);
      assume (original.u_request_sync.stage2 == mutant.u_request_sync.stage2);
    end
  end

  // host rule (Wigton-PRE interface, Transfers)
  // The host holds reg_req, reg_we, reg_addr and reg_wdata from raising the
  // request until it sees reg_ack high. A configuration reset abandons the
  // transfer (Wigton-PRE interface, Where requests meet), so the rule binds
  // only from one edge to the next while cfg_allow is high at both, which it
  // is never while cfg_rst_n is low.
  logic        last_req;
  logic        last_ack;
  logic        last_allow;
  logic        last_we;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;

  always_ff @(posedge cfg_clk) begin
    last_req <= reg_req;
    last_ack <= original_out.reg_ack;
    last_allow <= cfg_allow;
    last_we <= reg_we;
    last_addr <= reg_addr;
    last_wdata <= reg_wdata;
  end

  always_comb begin
    if (!first_cycle && last_req && !last_ack && last_allow && cfg_allow) begin
      assume (reg_req);
      assume (reg_we == last_we);
      assume (reg_addr == last_addr);
      assume (reg_wdata == last_wdata);
    end
  end

  // outputs in every cycle, and the state behind them
  always_comb begin
    assert (original_out == mutant_out);
    assert (original.reset_seen == mutant.reset_seen);
    assert (original.u_ack_sync.stage1 == mutant.u_ack_sync.stage1);
    assert (original.u_ack_sync.stage2 == mutant.u_ack_sync.stage2);
    assert (original.u_reset_sync.stage1 == mutant.u_reset_sync.stage1);
    assert (original.u_reset_sync.stage2 == mutant.u_reset_sync.stage2);
  end

  // a pending request holds what the host still drives
  always_comb begin
    if (original_out.cfg_req) begin
      assert (!original_out.reg_ack);
      assert (reg_req);
      assert (original_out.cfg_we == reg_we);
      assert (original_out.cfg_addr == reg_addr);
      assert (original_out.cfg_wdata == reg_wdata);
    end
  end

  // reachability of the case that the mutation changes
  always_comb begin
    if (!first_cycle) begin
      cover (original_out.cfg_req && reg_req && !original_out.reg_ack && !original.ack_seen && !cfg_reset);
      cover (original_out.cfg_req && original.ack_seen && original.core_in_reset);
    end
  end

endmodule
