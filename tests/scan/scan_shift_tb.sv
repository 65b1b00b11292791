`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WATCHED = 16;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Every pin but the clocks and scan ports is held, with both resets
  // released, so only the chains move.
  wigton_pre dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (1'b1),
    .cfg_rst_n    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing0_valid   (1'b0),
    .ing0_desc    (96'd0),
    .ing0_ready   (),
    .ing1_valid   (1'b0),
    .ing1_desc    (96'd0),
    .ing1_ready   (),
    .slot0_valid  (),
    .slot0_data   (),
    .slot0_credit (1'b0),
    .slot1_valid  (),
    .slot1_data   (),
    .slot1_credit (1'b0),
    .slot2_valid  (),
    .slot2_data   (),
    .slot2_credit (1'b0),
    .slot3_valid  (),
    .slot3_data   (),
    .slot3_credit (1'b0),
    .cnt0_valid   (),
    .cnt0_handle  (),
    .cnt0_copies  (),
    .cnt1_valid   (),
    .cnt1_handle  (),
    .cnt1_copies  (),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    ()
  );

  int shifted;
  int reported;
  int output_errors;
  int flop_errors;
  int memory_errors;
  int flop_checks;
  int output_checks;

  function automatic logic [63:0] memory_word(input int macro, input int row, input int bits);
    logic [63:0] word;
    word = {32'(macro * 32'h9e3779b9 + row * 32'h85ebca6b), 32'(row * 32'hc2b2ae35 ^ macro)};
    return word & ((64'd1 << bits) - 64'd1);
  endfunction

  function automatic logic pattern_bit(input int seed, input int chain, input int index);
    logic [31:0] mixed;
    mixed = 32'(seed) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca77 ^ 32'(index) * 32'hc2b2ae3d;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  `include "scan_chains.svh"

  logic [LONGEST + WATCHED - 1:0] pattern [CHAINS];

  function automatic logic expected_bit(input int chain, input int position, input int inversions);
    return pattern[chain][shifted - position] ^ inversions[0];
  endfunction

  task automatic report(input string message);
    if (reported < 20) begin
      $display("scan_shift_tb: %s", message);
      reported++;
    end
  endtask

  task automatic check_flop(input int chain, input int position, input int inversions,
                            input logic value, input string name);
    logic expected;
    expected = expected_bit(chain, position, inversions);
    flop_checks++;
    if (value !== expected) begin
      flop_errors++;
      report($sformatf("chain %0d position %0d (%s) holds %b after %0d shifts, expected %b",
                       chain, position, name, value, shifted, expected));
    end
  endtask

  task automatic memory_fault(input string name, input int row);
    memory_errors++;
    report($sformatf("%s row %0d changed while shifting", name, row));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < LONGEST + WATCHED; bit_index++)
        pattern[chain][bit_index] = pattern_bit(seed, chain, bit_index);

    preload_memories();

    // Each cycle drives scan_in, raises both clocks 5 ns later and checks
    // 1 ns after the edge. Once the longest chain is full, every flip-flop
    // is compared on each of the last WATCHED cycles, so a swapped pair
    // cannot hide behind equal bits.
    for (int cycle = 0; cycle < LONGEST + WATCHED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #5;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #1;
      shifted = cycle + 1;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted >= chain_length(chain)) begin
          output_checks++;
          if (scan_out[chain] !== expected_bit(chain, chain_length(chain), chain_inversions(chain))) begin
            output_errors++;
            report($sformatf("scan_out[%0d] is %b after %0d shifts, expected %b", chain,
                             scan_out[chain], shifted,
                             expected_bit(chain, chain_length(chain), chain_inversions(chain))));
          end
        end
      end
      if (shifted > LONGEST)
        check_flops();

      #4;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end

    check_memories();

    $display("scan_shift_tb: %0d shifts, %0d scan_out checks, %0d flip-flop checks, 21 SRAMs compared",
             shifted, output_checks, flop_checks);
    if (output_errors + flop_errors + memory_errors == 0)
      $display("scan_shift_tb: PASS");
    else
      $display("scan_shift_tb: FAIL scan_out %0d, flip-flops %0d, SRAM rows %0d",
               output_errors, flop_errors, memory_errors);
    $finish;
  end

endmodule
