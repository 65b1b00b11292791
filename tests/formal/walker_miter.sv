module walker_miter
  import pre_pkg::*;
#(
  parameter int CONTEXTS = 8,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start_valid,
  input  packet_t                              start_packet,
  input  logic                                 order_room,
  input  logic                                 e6_valid,
  input  logic [63:0]                          e6_data,
  input  logic [CONTEXTS-1:0][NODE_FREE_W-1:0] node_free
);

  localparam int SLOTS = 8;

  // walker outputs
  typedef struct packed {
    logic             start_ready;
    logic             order_valid;
    packet_t          order_packet;
    logic [CTX_W-1:0] order_ctx;
    logic             e0_valid;
    logic [3:0]       e0_bank;
    logic [ROW_W-1:0] e0_row;
    logic             entry_valid;
    logic [CTX_W-1:0] entry_ctx;
    node_entry_t      entry;
    logic             walk_end;
    logic             walk_end_epoch;
    logic             node_error;
    logic             hop_limit;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  // Both copies run in the functional mode. With scan_en high every clock
  // gate is open, so busy contexts load values taken from registers that no
  // valid bit qualifies.
  pre_walker #(
    .CONTEXTS (CONTEXTS)
  ) original (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .start_valid    (start_valid),
    .start_packet   (start_packet),
    .start_ready    (original_out.start_ready),
    .order_valid    (original_out.order_valid),
    .order_packet   (original_out.order_packet),
    .order_ctx      (original_out.order_ctx),
    .order_room     (order_room),
    .e0_valid       (original_out.e0_valid),
    .e0_bank        (original_out.e0_bank),
    .e0_row         (original_out.e0_row),
    .e6_valid       (e6_valid),
    .e6_data        (e6_data),
    .entry_valid    (original_out.entry_valid),
    .entry_ctx      (original_out.entry_ctx),
    .entry          (original_out.entry),
    .node_free      (node_free),
    .walk_end       (original_out.walk_end),
    .walk_end_epoch (original_out.walk_end_epoch),
    .node_error     (original_out.node_error),
    .hop_limit      (original_out.hop_limit)
  );

  pre_walker_mutant #(
    .CONTEXTS (CONTEXTS)
  ) mutant (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .start_valid    (start_valid),
    .start_packet   (start_packet),
    .start_ready    (mutant_out.start_ready),
    .order_valid    (mutant_out.order_valid),
    .order_packet   (mutant_out.order_packet),
    .order_ctx      (mutant_out.order_ctx),
    .order_room     (order_room),
    .e0_valid       (mutant_out.e0_valid),
    .e0_bank        (mutant_out.e0_bank),
    .e0_row         (mutant_out.e0_row),
    .e6_valid       (e6_valid),
    .e6_data        (e6_data),
    .entry_valid    (mutant_out.entry_valid),
    .entry_ctx      (mutant_out.entry_ctx),
    .entry          (mutant_out.entry),
    .node_free      (node_free),
    .walk_end       (mutant_out.walk_end),
    .walk_end_epoch (mutant_out.walk_end_epoch),
    .node_error     (mutant_out.node_error),
    .hop_limit      (mutant_out.hop_limit)
  );

  // The solver may hold clk at either level for any number of steps, so
  // every clock waveform is covered, the regular one included.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // start from reset
  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
  end

  // reads issued since the last reset
  logic [6:1] issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
    end else begin
      issued <= {issued[5:1], original_out.e0_valid};
    end
  end

  // hub return rule
  // A return or refusal reaches E6 exactly six cycles after its request left
  // E0, so the hub never returns data that no request asked for.
  always_comb begin
    if (e6_valid) begin
      assume (issued[6]);
    end
  end

  // node queue rule
  // The free count is registered, and only the walker's own write takes an
  // entry. Pops and reset may raise it by any amount.
  logic [CONTEXTS-1:0][NODE_FREE_W-1:0] cycle_free;
  logic [CONTEXTS-1:0]                  cycle_write;

  always_ff @(posedge clk) begin
    cycle_free <= node_free;
    for (int c = 0; c < CONTEXTS; c++) begin
      cycle_write[c] <= original_out.entry_valid && original_out.entry_ctx == CTX_W'(c);
    end
  end

  always_comb begin
    if (!first_cycle) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        assume (int'(node_free[c]) >= int'(cycle_free[c]) - int'(cycle_write[c]));
      end
    end
  end

  // The node register is loaded in both copies from the same returns, so it
  // differs only in its power-up value, before the first return.
  logic node_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (e6_valid) begin
      node_loaded <= 1'b1;
    end
  end

  always_comb begin
    assert (!first_cycle || !node_loaded);
  end

  // outputs, where they carry data
  // Registers without reset differ between the copies until they are first
  // loaded, so their outputs are compared only under their valid bits.
  always_comb begin
    if (!first_cycle) begin
      assert (original_out.start_ready == mutant_out.start_ready);
      assert (original_out.order_valid == mutant_out.order_valid);
      assert (original_out.e0_valid == mutant_out.e0_valid);
      assert (original_out.entry_valid == mutant_out.entry_valid);
      assert (original_out.walk_end == mutant_out.walk_end);
      assert (original_out.node_error == mutant_out.node_error);
      assert (original_out.hop_limit == mutant_out.hop_limit);

      if (original_out.order_valid) begin
        assert (original_out.order_packet == mutant_out.order_packet);
        assert (original_out.order_ctx == mutant_out.order_ctx);
      end

      if (original_out.e0_valid) begin
        assert (original_out.e0_bank == mutant_out.e0_bank);
        assert (original_out.e0_row == mutant_out.e0_row);
      end

      if (original_out.entry_valid) begin
        assert (original_out.entry_ctx == mutant_out.entry_ctx);
        assert (original_out.entry.has_node == mutant_out.entry.has_node);
        assert (original_out.entry.ends_walk == mutant_out.entry.ends_walk);
        assert (original_out.entry.parity_error == mutant_out.entry.parity_error);
        assert (original_out.entry.hop_limit == mutant_out.entry.hop_limit);
      end

      if (original_out.entry_valid && node_loaded) begin
        assert (original_out.entry.ports == mutant_out.entry.ports);
        assert (original_out.entry.rid == mutant_out.entry.rid);
        assert (original_out.entry.prune_off == mutant_out.entry.prune_off);
      end

      if (original_out.walk_end) begin
        assert (original_out.walk_end_epoch == mutant_out.walk_end_epoch);
      end
    end
  end

  // state of the two copies
  always_comb begin
    if (!first_cycle) begin
      assert (original.busy == mutant.busy);
      assert (original.waiting == mutant.waiting);
      assert (original.first_older == mutant.first_older);
      assert (original.flight_valid == mutant.flight_valid);
      assert (original.e7_valid == mutant.e7_valid);

      for (int c = 0; c < CONTEXTS; c++) begin
        if (original.busy[c]) begin
          assert (original.pointer[c] == mutant.pointer[c]);
          assert (original.number[c] == mutant.number[c]);
          assert (original.epoch[c] == mutant.epoch[c]);
        end
      end

      if (original.e0_valid) begin
        assert (original.e0_ctx == mutant.e0_ctx);
      end

      for (int k = 1; k < SLOTS; k++) begin
        if (original.flight_valid[k]) begin
          assert (original.flight_ctx[k] == mutant.flight_ctx[k]);
        end
      end

      if (original.flight_valid[7]) begin
        assert (original.e7_here == mutant.e7_here);
        assert (original.e7_final == mutant.e7_final);
      end

      assert (!original.e7_valid || node_loaded);

      if (node_loaded) begin
        assert (original.e7_node == mutant.e7_node);
        assert (original.e7_good == mutant.e7_good);
      end
    end
  end

  // reads in flight: the E0 register and the seven stages behind it
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][CTX_W-1:0] slot_ctx;

  always_comb begin
    slot_valid[0] = original.e0_valid;
    slot_ctx[0] = original.e0_ctx;
    for (int k = 1; k < SLOTS; k++) begin
      slot_valid[k] = original.flight_valid[k];
      slot_ctx[k] = original.flight_ctx[k];
    end
  end

  function automatic logic older(input logic [CONTEXTS*(CONTEXTS-1)/2-1:0] order, input int i, input int j);
    if (i < j) begin
      older = order[i * CONTEXTS - i * (i + 1) / 2 + j - i - 1];
    end else begin
      older = !order[j * CONTEXTS - j * (j + 1) / 2 + i - j - 1];
    end
  endfunction

  // walker invariants
  always_comb begin
    if (!first_cycle) begin
      assert (issued == original.flight_valid[6:1]);
      assert (!original.e7_valid || original.flight_valid[7]);

      for (int c = 0; c < CONTEXTS; c++) begin
        assert (original.e7_here[c] == (original.flight_ctx[7] == CTX_W'(c)));
        assert (!original.waiting[c] || original.busy[c]);
      end

      for (int k = 0; k < SLOTS; k++) begin
        if (slot_valid[k]) begin
          assert (int'(slot_ctx[k]) < CONTEXTS);
          assert (original.busy[slot_ctx[k]]);
          assert (!original.waiting[slot_ctx[k]]);
          assert (int'(cycle_free[slot_ctx[k]]) - int'(cycle_write[slot_ctx[k]]) >= 1);
          assert (node_free[slot_ctx[k]] != '0);
          for (int m = k + 1; m < SLOTS; m++) begin
            assert (!slot_valid[m] || slot_ctx[m] != slot_ctx[k]);
          end
        end
      end

      // the wait order is a strict order, so one paused context is oldest
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          for (int k = 0; k < CONTEXTS; k++) begin
            if (i != j && j != k && i != k
                && original.waiting[i] && original.waiting[j] && original.waiting[k]
                && older(original.first_older, i, j) && older(original.first_older, j, k)) begin
              assert (older(original.first_older, i, k));
            end
          end
        end
      end
    end
  end

  // the case that the mutation changes
  logic refused;

  assign refused = original.flight_valid[7] && !original.e7_valid;

  always_comb begin
    if (!first_cycle && refused) begin
      assert (original.return_free != '0);
    end
  end

  // reachability of the cases the proof rests on
  always_comb begin
    if (!first_cycle && !reset) begin
      cover (refused);
      cover (refused && original.return_free == NODE_FREE_W'(1));
      cover (original.return_pause);
      cover (original.wait_launch);
      cover (original.reuse && original.start_walk);
      cover ((refused || original.advance || original.walk_done) && original.return_free != mutant.return_free);
    end
  end

endmodule
