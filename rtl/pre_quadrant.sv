module pre_quadrant
  import pre_pkg::*;
#(
  parameter int QUADRANT = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [WALKERS-1:0]            e1_valid,
  input  logic [WALKERS-1:0][3:0]       e1_bank,
  input  logic [WALKERS-1:0][ROW_W-1:0] e1_row,

  input  logic                          bank_req_valid,
  input  logic                          bank_req_we,
  input  logic [PTR_W-1:0]              bank_req_ptr,
  input  logic [63:0]                   bank_req_wdata,

  output logic [WALKERS-1:0]            e2_valid,
  output logic [WALKERS-1:0][1:0]       e2_bank,
  output logic [WALKERS-1:0][ROW_W-1:0] e2_row,
  output logic [1:0]                    e2_prio,
  output logic                          e2_reg_valid,
  output logic                          e2_reg_we,
  output logic [1:0]                    e2_reg_bank,
  output logic [ROW_W-1:0]              e2_reg_row,
  output logic [63:0]                   e2_reg_wdata,

  input  logic [3:0][WALKERS:0]         e4_tag,
  input  logic [3:0][63:0]              e4_data,

  output logic [WALKERS-1:0]            e5_valid,
  output logic [WALKERS-1:0][63:0]      e5_data,
  output logic                          e5_reg_valid,
  output logic [63:0]                   e5_reg_data
);

  localparam logic [1:0] SELF = 2'(QUADRANT);

  // walker requests for this quadrant
  logic [WALKERS-1:0] e1_here;

  for (genvar w = 0; w < WALKERS; w++) begin : g_here
    assign e1_here[w] = e1_valid[w] & (e1_bank[w][3:2] == SELF);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= '0;
    end else begin
      e2_valid <= e1_here;
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_request
    logic request_clk;

    pre_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (e1_here[w]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    logic [1:0]       e2_bank_held;
    logic [ROW_W-1:0] e2_row_held;

    always_ff @(posedge request_clk) begin
      e2_bank_held <= e1_bank[w][1:0];
      e2_row_held <= e1_row[w];
    end

    assign e2_bank[w] = e2_bank_held;
    assign e2_row[w] = e2_row_held;
  end

  // register port request
  logic reg_here;

  assign reg_here = bank_req_valid & (bank_req_ptr[3:2] == SELF);

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_reg_valid <= 1'b0;
    end else begin
      e2_reg_valid <= reg_here;
    end
  end

  logic reg_clk;

  pre_clock_gate u_reg_gate (
    .clk       (clk),
    .enable    (reg_here),
    .scan_en   (scan_en),
    .gated_clk (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    e2_reg_we <= bank_req_we;
    e2_reg_bank <= bank_req_ptr[1:0];
    e2_reg_row <= bank_req_ptr[PTR_W-1:4];
    e2_reg_wdata <= bank_req_wdata;
  end

  // priority turn, equal in every quadrant
  logic [4:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  assign e2_prio = cycle_count[4:3];

  // return to walkers
  logic [WALKERS-1:0]       e4_hit;
  logic [WALKERS-1:0][63:0] e4_select;

  for (genvar w = 0; w < WALKERS; w++) begin : g_select
    assign e4_hit[w] = e4_tag[0][w] | e4_tag[1][w] | e4_tag[2][w] | e4_tag[3][w];
    assign e4_select[w] = (e4_tag[0][w] ? e4_data[0] : '0)
                        | (e4_tag[1][w] ? e4_data[1] : '0)
                        | (e4_tag[2][w] ? e4_data[2] : '0)
                        | (e4_tag[3][w] ? e4_data[3] : '0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_valid <= '0;
    end else begin
      e5_valid <= e4_hit;
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_return
    logic return_clk;

    pre_clock_gate u_return_gate (
      .clk       (clk),
      .enable    (e4_hit[w]),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    logic [63:0] e5_data_held;

    always_ff @(posedge return_clk) begin
      e5_data_held <= e4_select[w];
    end

    assign e5_data[w] = e5_data_held;
  end

  // register port return
  // this register is not gated, so its data is zero while idle and the core side can or
  // the four quadrants
  logic        e4_reg_hit;
  logic [63:0] e4_reg_select;

  assign e4_reg_hit = e4_tag[0][WALKERS] | e4_tag[1][WALKERS] | e4_tag[2][WALKERS] | e4_tag[3][WALKERS];
  assign e4_reg_select = (e4_tag[0][WALKERS] ? e4_data[0] : '0)
                       | (e4_tag[1][WALKERS] ? e4_data[1] : '0)
                       | (e4_tag[2][WALKERS] ? e4_data[2] : '0)
                       | (e4_tag[3][WALKERS] ? e4_data[3] : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_reg_valid <= 1'b0;
    end else begin
      e5_reg_valid <= e4_reg_hit;
    end
  end

  always_ff @(posedge clk) begin
    e5_reg_data <= e4_reg_select;
  end

endmodule
