module pre_node_bank
  import pre_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [WALKERS-1:0]            e2_valid,
  input  logic [WALKERS-1:0][1:0]       e2_bank,
  input  logic [WALKERS-1:0][ROW_W-1:0] e2_row,
  input  logic [1:0]                    e2_prio,
  input  logic                          e2_reg_valid,
  input  logic                          e2_reg_we,
  input  logic [1:0]                    e2_reg_bank,
  input  logic [ROW_W-1:0]              e2_reg_row,
  input  logic [63:0]                   e2_reg_wdata,

  output logic [WALKERS:0]              e4_tag,
  output logic [63:0]                   e4_data
);

  localparam logic [1:0] POSITION = 2'(BANK % 4);

  // requests for this bank
  logic [WALKERS-1:0] request;
  logic               reg_hit;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      request[w] = e2_valid[w] & (e2_bank[w] == POSITION);
    end
  end

  assign reg_hit = e2_reg_valid & (e2_reg_bank == POSITION);

  // register port first, then walkers from e2_prio upward
  logic [WALKERS-1:0] grant;

  always_comb begin
    logic [1:0] walker;
    grant = '0;
    for (int step = 0; step < WALKERS; step++) begin
      walker = e2_prio + 2'(step);
      if (!reg_hit && request[walker] && grant == '0) begin
        grant[walker] = 1'b1;
      end
    end
  end

  // sram inputs
  logic             sram_ce;
  logic             sram_we;
  logic [ROW_W-1:0] sram_addr;
  logic [63:0]      sram_rdata;

  assign sram_ce = reg_hit | (|request);
  assign sram_we = reg_hit & e2_reg_we;

  always_comb begin
    sram_addr = reg_hit ? e2_reg_row : '0;
    for (int w = 0; w < WALKERS; w++) begin
      sram_addr = sram_addr | (grant[w] ? e2_row[w] : '0);
    end
  end

  pre_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (e2_reg_wdata),
    .rdata   (sram_rdata)
  );

  // winner tag alongside the access
  logic [WALKERS:0] e3_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_tag <= '0;
      e4_tag <= '0;
    end else begin
      e3_tag <= {reg_hit, grant};
      e4_tag <= e3_tag;
    end
  end

  // read data is undefined after an idle cycle, so it is captured only after an access
  logic data_clk;

  pre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (|e3_tag),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    e4_data <= sram_rdata;
  end

endmodule
