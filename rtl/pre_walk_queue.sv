module pre_walk_queue
  import pre_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic    clk,
  input  logic    reset,
  input  logic    scan_en,
  input  logic    reserve,
  input  logic    push,
  input  packet_t push_packet,
  input  logic    pop,
  output logic    room,
  output logic    valid,
  output packet_t packet
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [FILL_W-1:0]  reserved;
  logic [FILL_W-1:0]  filled;
  logic               take;

  packet_t entry [DEPTH];

  assign take = pop & valid;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic    gated_clk;
    packet_t stored;

    pre_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_index == INDEX_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_packet;
    end

    assign entry[i] = stored;
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      reserved <= '0;
      filled <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      reserved <= reserved + FILL_W'(reserve) - FILL_W'(take);
      filled <= filled + FILL_W'(push) - FILL_W'(take);
    end
  end

  // room counts the packets still in lookup
  assign room = reserved != FILL_W'(DEPTH);
  assign valid = filled != '0;
  assign packet = entry[read_index];

endmodule
