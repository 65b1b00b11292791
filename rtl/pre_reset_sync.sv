module pre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic allow,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic timed1;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // two more stages so that the logic also sees the assertion on a clock edge
  always_ff @(posedge clk) begin
    timed1 <= stage2;
    reset <= ~timed1;
  end

  assign allow = stage2;

endmodule
