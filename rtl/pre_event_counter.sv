module pre_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  events,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {14'b0, events};

  // stops at the top
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
