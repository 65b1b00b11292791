module pre_hub
  import pre_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic [WALKERS-1:0]                     e0_valid,
  input  logic [WALKERS-1:0][3:0]                e0_bank,
  input  logic [WALKERS-1:0][ROW_W-1:0]          e0_row,
  output logic [WALKERS-1:0]                     e1_valid,
  output logic [WALKERS-1:0][3:0]                e1_bank,
  output logic [WALKERS-1:0][ROW_W-1:0]          e1_row,

  input  logic [QUADRANTS-1:0][WALKERS-1:0]      e5_valid,
  input  logic [QUADRANTS-1:0][WALKERS-1:0][63:0] e5_data,
  output logic [WALKERS-1:0]                     e6_valid,
  output logic [WALKERS-1:0][63:0]               e6_data
);

  // request stations
  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= '0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_request
    logic request_clk;

    pre_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (e0_valid[w]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    logic [3:0]       e1_bank_held;
    logic [ROW_W-1:0] e1_row_held;

    always_ff @(posedge request_clk) begin
      e1_bank_held <= e0_bank[w];
      e1_row_held <= e0_row[w];
    end

    assign e1_bank[w] = e1_bank_held;
    assign e1_row[w] = e1_row_held;
  end

  // return stations
  // quadrant data holds its last value while its valid is low, so each input is masked
  logic [WALKERS-1:0]       e5_hit;
  logic [WALKERS-1:0][63:0] e5_select;

  for (genvar w = 0; w < WALKERS; w++) begin : g_select
    assign e5_hit[w] = e5_valid[0][w] | e5_valid[1][w] | e5_valid[2][w] | e5_valid[3][w];
    assign e5_select[w] = (e5_valid[0][w] ? e5_data[0][w] : '0)
                        | (e5_valid[1][w] ? e5_data[1][w] : '0)
                        | (e5_valid[2][w] ? e5_data[2][w] : '0)
                        | (e5_valid[3][w] ? e5_data[3][w] : '0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e6_valid <= '0;
    end else begin
      e6_valid <= e5_hit;
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_return
    logic return_clk;

    pre_clock_gate u_return_gate (
      .clk       (clk),
      .enable    (e5_hit[w]),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    logic [63:0] e6_data_held;

    always_ff @(posedge return_clk) begin
      e6_data_held <= e5_select[w];
    end

    assign e6_data[w] = e6_data_held;
  end

endmodule
