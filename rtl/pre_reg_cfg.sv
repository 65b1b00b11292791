module pre_reg_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_allow,
  input  logic        core_reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_request
);

  localparam logic [15:0] STATUS_ADDR = 16'h3001;

  logic ack_seen;
  logic request_echo;
  logic core_in_reset;

  pre_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  pre_sync u_request_sync (
    .clk (cfg_clk),
    .d   (core_request),
    .q   (request_echo)
  );

  pre_sync u_reset_sync (
    .clk (cfg_clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // handshake
  logic start;
  logic finish;
  logic release_ack;

  // A request cleared by the configuration reset may still be seen by the
  // core, so the next one waits until the core has seen it fall, to avoid
  // reloading the held fields under a transfer that the core can still take.
  assign start = reg_req & ~cfg_req & ~reg_ack & ~ack_seen & ~request_echo;
  assign release_ack = reg_ack & ~reg_req & ~ack_seen;

  // cfg_req falls as soon as the answer is taken, so that a core reset
  // after this point cannot make the core repeat an acknowledged transfer
  assign finish = cfg_req & ack_seen & ~core_in_reset;

  // The request is cleared from the fall of cfg_rst_n on, because the timed
  // cfg_reset acts only at the third edge and a request taken before that
  // would reach the core unacknowledged.
  always_ff @(posedge cfg_clk or negedge cfg_allow) begin
    if (!cfg_allow) begin
      cfg_req <= 1'b0;
    end else if (cfg_reset) begin
      cfg_req <= 1'b0;
    end else if (start) begin
      cfg_req <= 1'b1;
    end else if (finish) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

  // held for the core until the next transfer
  always_ff @(posedge cfg_clk) begin
    if (start & ~cfg_reset) begin
      cfg_we <= reg_we;
      cfg_addr <= reg_addr;
      cfg_wdata <= reg_wdata;
    end
  end

  // core reset seen
  logic status;
  logic reset_seen;

  assign status = cfg_addr == STATUS_ADDR;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset | core_in_reset) begin
      reset_seen <= 1'b1;
    end else if (finish & status & cfg_we & cfg_wdata[0]) begin
      reset_seen <= 1'b0;
    end
  end

  // read data, zero outside the acknowledge and for writes
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= core_rdata | {31'b0, status & ~cfg_we & reset_seen};
    end else if (release_ack) begin
      reg_rdata <= '0;
    end
  end

endmodule
