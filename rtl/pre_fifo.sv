module pre_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  // Entries move toward entry 0 on a pop, so that the head is read straight
  // from flip-flops.
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_W-1:0]          target;

  assign target = pop ? count - 1'b1 : count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic [WIDTH-1:0] next;

    assign shift = pop && COUNT_W'(i) < target;

    if (i == DEPTH - 1) begin : g_last
      assign next = push_data;
    end else begin : g_inner
      assign next = shift ? entries[i + 1] : push_data;
    end

    pre_gated_reg #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (shift || (push && COUNT_W'(i) == target)),
      .d       (next),
      .q       (entries[i])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= target + COUNT_W'(push);
  end

  assign head_valid = count != '0;
  assign head_data = entries[0];

endmodule
