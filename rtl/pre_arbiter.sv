module pre_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int INDEX_W = $clog2(WIDTH);

  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] winner;

  // the requester after the last winner comes first
  always_comb begin
    grant = '0;
    winner = last;
    for (int step = WIDTH; step >= 1; step--) begin
      if (enable && request[(int'(last) + step) % WIDTH]) begin
        grant = '0;
        grant[(int'(last) + step) % WIDTH] = 1'b1;
        winner = INDEX_W'((int'(last) + step) % WIDTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      last <= INDEX_W'(WIDTH - 1);
    else
      last <= winner;
  end

endmodule
