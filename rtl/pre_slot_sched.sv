module pre_slot_sched
  import pre_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic [WALKERS-1:0][LANES-1:0]      lane_valid,
  input  replica_t [WALKERS-1:0][LANES-1:0]  lane_replica,
  output logic [WALKERS-1:0][LANES-1:0]      lane_pop,

  input  logic [WALKERS-1:0]                 count_valid,
  input  logic [WALKERS-1:0][31:0]           count_handle,
  input  logic [WALKERS-1:0][COUNT_W-1:0]    count_copies,
  output logic [WALKERS-1:0]                 count_pop,

  output logic [LANES-1:0]                   slot_valid,
  output logic [LANES-1:0][127:0]            slot_data,
  input  logic [LANES-1:0]                   slot_credit,
  input  logic [WALKERS-1:0]                 walker_full,

  output logic [1:0]                         cnt_valid,
  output logic [1:0][31:0]                   cnt_handle,
  output logic [1:0][COUNT_W-1:0]            cnt_copies
);

  localparam int SOURCES = WALKERS / 2;

  // slot lanes
  logic [LANES-1:0] slot_credit_q;

  always_ff @(posedge clk) begin
    if (reset)
      slot_credit_q <= '0;
    else
      slot_credit_q <= slot_credit;
  end

  // a walker that holds up ingress is served first
  logic [WALKERS-1:0] urgent;

  always_ff @(posedge clk) begin
    if (reset)
      urgent <= '0;
    else
      urgent <= walker_full;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WALKERS-1:0]            request;
    logic [WALKERS-1:0]            urgent_request;
    logic [WALKERS-1:0]            urgent_grant;
    logic [WALKERS-1:0]            plain_grant;
    logic [WALKERS-1:0]            grant;
    logic                          use_urgent;
    logic                          passed_over;
    logic [1:0]                    urgent_run;
    logic                          load;
    replica_t [WALKERS-1:0]        granted;
    replica_t                      chosen;

    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
      assign urgent_request[w] = lane_valid[w][l] & urgent[w];
      assign request[w] = lane_valid[w][l];
      assign lane_pop[w][l] = grant[w];
      assign granted[w] = lane_replica[w][l] & {$bits(replica_t){grant[w]}};
    end

    // urgent walkers take at most three grants in a row while another walker waits
    assign use_urgent = (|urgent_request) & (urgent_run != 2'd3);
    assign passed_over = use_urgent & (|(request & ~urgent_grant));

    always_ff @(posedge clk) begin
      if (reset)
        urgent_run <= '0;
      else if (slot_credit_q[l])
        urgent_run <= passed_over ? urgent_run + 2'd1 : 2'd0;
    end

    pre_arbiter #(
      .WIDTH (WALKERS)
    ) u_urgent (
      .clk     (clk),
      .reset   (reset),
      .enable  (slot_credit_q[l] & use_urgent),
      .request (urgent_request),
      .grant   (urgent_grant)
    );

    pre_arbiter #(
      .WIDTH (WALKERS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .enable  (slot_credit_q[l] & ~use_urgent),
      .request (request),
      .grant   (plain_grant)
    );

    assign grant = urgent_grant | plain_grant;

    always_comb begin
      chosen = '0;
      for (int w = 0; w < WALKERS; w++)
        chosen = chosen | granted[w];
    end

    assign load = |grant;

    pre_gated_reg #(
      .WIDTH (128)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load),
      .d       ({replica_parity(chosen), chosen}),
      .q       (slot_data[l])
    );

    always_ff @(posedge clk) begin
      if (reset)
        slot_valid[l] <= 1'b0;
      else
        slot_valid[l] <= load;
    end
  end

  // count ports, two walkers each
  for (genvar n = 0; n < 2; n++) begin : g_count
    logic [SOURCES-1:0] grant;
    logic               load;
    logic [31:0]        handle;
    logic [COUNT_W-1:0] copies;

    pre_arbiter #(
      .WIDTH (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .enable  (1'b1),
      .request (count_valid[SOURCES * n +: SOURCES]),
      .grant   (grant)
    );

    assign count_pop[SOURCES * n +: SOURCES] = grant;

    always_comb begin
      handle = '0;
      copies = '0;
      for (int s = 0; s < SOURCES; s++) begin
        handle = handle | (count_handle[SOURCES * n + s] & {32{grant[s]}});
        copies = copies | (count_copies[SOURCES * n + s] & {COUNT_W{grant[s]}});
      end
    end

    assign load = |grant;

    pre_gated_reg #(
      .WIDTH (32 + COUNT_W)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load),
      .d       ({handle, copies}),
      .q       ({cnt_handle[n], cnt_copies[n]})
    );

    always_ff @(posedge clk) begin
      if (reset)
        cnt_valid[n] <= 1'b0;
      else
        cnt_valid[n] <= load;
    end
  end

endmodule
