module pre_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  // shifting must not touch the array
  logic ce_in;
  logic we_in;

  assign ce_in = ce & ~scan_en;
  assign we_in = we & ~scan_en;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
