module pre_arrival_queue
  import pre_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  output logic             ready,
  input  logic [1:0]       push,
  input  desc_t [1:0]      push_desc,
  input  logic             push_epoch,
  input  logic [1:0]       pop,
  output logic [1:0]       head_valid,
  output desc_t [1:0]      head_desc,
  output logic [1:0]       head_epoch,
  output logic [1:0][1:0]  head_walker
);

  // two entries for each port
  localparam int DEPTH = 4;

  logic [1:0] write_index;
  logic [1:0] second_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic [2:0] pushed;
  logic [2:0] popped;
  logic [2:0] remaining;

  desc_t      entry_desc [DEPTH];
  logic       entry_epoch [DEPTH];
  logic [1:0] entry_walker [DEPTH];

  assign second_index = write_index + {1'b0, push[0]};

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       from_second;
    logic       load;
    logic       gated_clk;
    desc_t      desc;
    logic       epoch;
    logic [1:0] walker;

    assign from_second = push[1] & (second_index == 2'(i));
    assign load = (push[0] & (write_index == 2'(i))) | from_second;

    pre_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      desc <= from_second ? push_desc[1] : push_desc[0];
      epoch <= push_epoch;
      walker <= group_walker(from_second ? push_desc[1].group : push_desc[0].group);
    end

    assign entry_desc[i] = desc;
    assign entry_epoch[i] = epoch;
    assign entry_walker[i] = walker;
  end

  // occupancy
  assign pushed = {2'b00, push[0]} + {2'b00, push[1]};
  assign popped = {2'b00, pop[0]} + {2'b00, pop[1]};
  assign remaining = count - popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + pushed[1:0];
      read_index <= read_index + popped[1:0];
      count <= remaining + pushed;
    end
  end

  // ready keeps room for a transfer at this edge and one at the next,
  // which keeps the valid inputs out of its path
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (ready) begin
      ready <= enable & (remaining == 3'd0);
    end else begin
      ready <= enable & (remaining <= 3'(DEPTH - 2));
    end
  end

  // queue head
  assign head_valid[0] = count != 3'd0;
  assign head_valid[1] = count >= 3'd2;

  for (genvar s = 0; s < 2; s++) begin : g_head
    logic [1:0] index;

    assign index = read_index + 2'(s);
    assign head_desc[s] = entry_desc[index];
    assign head_epoch[s] = entry_epoch[index];
    assign head_walker[s] = entry_walker[index];
  end

endmodule
