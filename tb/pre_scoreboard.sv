package pre_scoreboard;

  import pre_model::*;

  // one outcome that the specification allows for a packet
  class outcome;
    bit [127:0] expected[4][$];
    int next[4];
    int count;
    int pending[32];

    function new(expansion result);
      foreach (next[lane]) next[lane] = 0;
      foreach (pending[port]) pending[port] = 0;
      count = result.count;
      foreach (result.replicas[i]) begin
        expected[result.lanes[i]].push_back(result.replicas[i]);
        pending[{result.replicas[i][48:46], 2'(result.lanes[i])}]++;
      end
    endfunction

    function bit complete();
      foreach (next[lane]) if (next[lane] != expected[lane].size()) return 1'b0;
      return 1'b1;
    endfunction

    function bit same_as(outcome other);
      if (count != other.count) return 1'b0;
      foreach (expected[lane]) if (expected[lane] != other.expected[lane]) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  class packet;
    int seq;
    desc_t desc;
    int walker;
    longint accepted;
    outcome outcomes[$];
    bit [127:0] seen[4][$];
    bit counted;
    int copies;
    longint count_cycle;
    longint copy_cycle[int];
    longint last_copy_cycle;
    int replicas_seen;
    bit lost;
    bit done;

    function new(int seq_number, desc_t descriptor, longint cycle);
      seq = seq_number;
      desc = descriptor;
      walker = int'(walker_of(descriptor.group));
      accepted = cycle;
      counted = 1'b0;
      copies = 0;
      count_cycle = 0;
      last_copy_cycle = 0;
      replicas_seen = 0;
      lost = 1'b0;
      done = 1'b0;
    endfunction
  endclass

  function automatic string describe(bit [127:0] data);
    replica_fields_t fields;
    fields = data[112:0];
    return $sformatf("handle %h len %0d port_high %0d rid %h meta %h in_port %0d group %h mirror %0d session %0d copy %0d parity %h%s",
                     fields.handle, fields.length, fields.port_high, fields.rid, fields.meta, fields.in_port,
                     fields.group, fields.mirror, fields.session, fields.copy_index, data[127:113],
                     data[127:113] == replica_parity(fields) ? "" : " (bad)");
  endfunction

  class scoreboard;
    reference model;
    packet by_handle[bit [31:0]];
    packet group_open[4096][$];
    packet uncounted[4][$];
    packet open[$];
    int next_seq;
    int errors;
    longint cycle;
    bit core_in_reset;
    longint replicas;
    longint counts;
    int lost_packets;
    int node_errors;
    int hop_limits;
    int group_errors;
    int session_misses;

    function new();
      model = new();
      next_seq = 0;
      errors = 0;
      cycle = 0;
      core_in_reset = 1'b0;
      replicas = 0;
      counts = 0;
      lost_packets = 0;
      clear_counters();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function void clear_counters();
      node_errors = 0;
      hop_limits = 0;
      group_errors = 0;
      session_misses = 0;
    endfunction

    function int saturate(int value);
      return value > 'hFFFF ? 'hFFFF : value;
    endfunction

    function int open_packets();
      return open.size();
    endfunction

    function packet accept(desc_t desc);
      packet item;
      expansion result;
      outcome first;
      if (by_handle.exists(desc.handle)) fail($sformatf("bench: handle %h used twice", desc.handle));
      item = new(next_seq, desc, cycle);
      next_seq++;
      result = model.expand(desc);
      if (result.unknown) fail($sformatf("bench: handle %h reaches a table entry that was never written", desc.handle));
      first = new(result);
      item.outcomes.push_back(first);
      by_handle[desc.handle] = item;
      if (desc.group_valid) group_open[desc.group].push_back(item);
      uncounted[item.walker].push_back(item);
      open.push_back(item);
      node_errors = saturate(node_errors + result.node_errors);
      hop_limits = saturate(hop_limits + result.hop_limits);
      group_errors = saturate(group_errors + result.group_errors);
      session_misses = saturate(session_misses + result.session_misses);
      return item;
    endfunction

    function void remove(ref packet list[$], input packet item);
      foreach (list[i]) begin
        if (list[i] == item) begin
          list.delete(i);
          return;
        end
      end
    endfunction

    function void check_done(packet item);
      if (item.done || !item.counted) return;
      foreach (item.outcomes[i]) begin
        if (item.outcomes[i].complete()) begin
          item.done = 1'b1;
          if (!item.lost) begin
            if (item.desc.group_valid) remove(group_open[item.desc.group], item);
            remove(open, item);
          end
          return;
        end
      end
    endfunction

    function packet replica(int lane, bit [127:0] data);
      packet item;
      packet older;
      outcome kept[$];
      outcome still[$];
      bit [31:0] handle;
      int port;

      replicas++;
      handle = data[31:0];
      if (!by_handle.exists(handle)) begin
        fail($sformatf("lane %0d: replica of no accepted packet: %s", lane, describe(data)));
        return null;
      end
      item = by_handle[handle];
      if (item.lost && !core_in_reset) begin
        fail($sformatf("lane %0d: replica of a packet lost in a core reset, sent after the reset: %s", lane, describe(data)));
        return item;
      end
      port = int'({data[48:46], 2'(lane)});

      // list order within the packet
      foreach (item.outcomes[i]) begin
        if (item.outcomes[i].next[lane] < item.outcomes[i].expected[lane].size() &&
            item.outcomes[i].expected[lane][item.outcomes[i].next[lane]] == data)
          kept.push_back(item.outcomes[i]);
      end
      if (kept.size() == 0) begin
        if (item.outcomes[0].next[lane] >= item.outcomes[0].expected[lane].size())
          fail($sformatf("lane %0d: extra replica (packet seq %0d): %s", lane, item.seq, describe(data)));
        else
          fail($sformatf("lane %0d: replica (packet seq %0d)\n    expected %s\n    seen     %s", lane, item.seq,
                         describe(item.outcomes[0].expected[lane][item.outcomes[0].next[lane]]), describe(data)));
        return item;
      end

      // arrival order for one group and port
      if (item.desc.group_valid && !item.lost) begin
        foreach (group_open[item.desc.group][i]) begin
          older = group_open[item.desc.group][i];
          if (older.seq >= item.seq) break;
          still.delete();
          foreach (older.outcomes[j]) if (older.outcomes[j].pending[port] == 0) still.push_back(older.outcomes[j]);
          if (still.size() == 0) begin
            fail($sformatf("port %0d: copy of packet seq %0d left before the copies of older packet seq %0d of group %h",
                           port, item.seq, older.seq, item.desc.group));
            break;
          end
          older.outcomes = still;
        end
      end

      foreach (kept[i]) begin
        kept[i].next[lane]++;
        kept[i].pending[port]--;
      end
      item.outcomes = kept;
      item.seen[lane].push_back(data);
      item.copy_cycle[int'(data[112:97])] = cycle;
      item.last_copy_cycle = cycle;
      item.replicas_seen++;
      check_done(item);
      return item;
    endfunction

    function packet count(int port, bit [31:0] handle, bit [15:0] copies);
      packet item;
      outcome kept[$];

      counts++;
      if (!by_handle.exists(handle)) begin
        fail($sformatf("cnt%0d: count %0d for handle %h, which was never accepted", port, copies, handle));
        return null;
      end
      item = by_handle[handle];
      if (item.counted) begin
        fail($sformatf("cnt%0d: second count for handle %h (packet seq %0d)", port, handle, item.seq));
        return item;
      end
      if (item.lost && !core_in_reset) begin
        fail($sformatf("cnt%0d: count for handle %h, lost in a core reset, sent after the reset", port, handle));
        return item;
      end
      if (port != (item.walker >= 2 ? 1 : 0))
        fail($sformatf("cnt%0d: count for handle %h of walker %0d", port, handle, item.walker));

      // counts of one walker leave in arrival order
      if (!item.lost) begin
        if (uncounted[item.walker].size() > 0 && uncounted[item.walker][0] != item)
          fail($sformatf("cnt%0d: count of packet seq %0d ahead of older packet seq %0d of walker %0d",
                         port, item.seq, uncounted[item.walker][0].seq, item.walker));
        remove(uncounted[item.walker], item);
      end

      foreach (item.outcomes[i]) if (item.outcomes[i].count == int'(copies)) kept.push_back(item.outcomes[i]);
      if (kept.size() == 0) begin
        fail($sformatf("cnt%0d: handle %h (packet seq %0d) expected %0d copies, seen %0d", port, handle, item.seq,
                       item.outcomes[0].count, copies));
      end else begin
        item.outcomes = kept;
      end
      item.counted = 1'b1;
      item.copies = int'(copies);
      item.count_cycle = cycle;
      check_done(item);
      return item;
    endfunction

    // every packet without its count and replicas is lost at a core reset
    function void core_reset_begin();
      core_in_reset = 1'b1;
      foreach (open[i]) begin
        open[i].lost = 1'b1;
        lost_packets++;
      end
      open.delete();
      foreach (group_open[g]) group_open[g].delete();
      foreach (uncounted[w]) uncounted[w].delete();
      clear_counters();
    endfunction

    function void core_reset_end();
      core_in_reset = 1'b0;
      clear_counters();
    endfunction

    // a packet accepted before a group or session write may use the old or the new entry
    function void entry_changed(bit [15:0] address, bit [63:0] old_value, bit [63:0] new_value);
      packet item;
      bit [11:0] group;
      bit match;
      if (address < 16'h2000 || address >= 16'h2840) return;
      foreach (open[i]) begin
        item = open[i];
        match = 1'b0;
        if (address < 16'h2800) begin
          for (int position = 0; position < 4; position++) begin
            if (old_value[16*position +: 16] == new_value[16*position +: 16]) continue;
            group = group_at(int'(address[10:9]), int'(address[8:1]), position);
            if (item.desc.group_valid && item.desc.group == group) match = 1'b1;
          end
        end else begin
          if (item.desc.mirror && item.desc.session == address[5:1] && old_value[45:0] != new_value[45:0]) match = 1'b1;
        end
        if (match) add_outcome(item);
      end
    endfunction

    function void add_outcome(packet item);
      expansion result;
      outcome other;
      result = model.expand(item.desc);
      if (result.unknown) fail($sformatf("bench: handle %h reaches a table entry that was never written", item.desc.handle));
      other = new(result);
      if (item.counted && other.count != item.copies) return;
      foreach (item.seen[lane]) begin
        if (item.seen[lane].size() > other.expected[lane].size()) return;
        foreach (item.seen[lane][i]) begin
          if (other.expected[lane][i] != item.seen[lane][i]) return;
          other.pending[{item.seen[lane][i][48:46], 2'(lane)}]--;
        end
        other.next[lane] = item.seen[lane].size();
      end
      foreach (item.outcomes[i]) if (item.outcomes[i].same_as(other)) return;
      item.outcomes.push_back(other);
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (open[i]) begin
        if (shown < 8)
          fail($sformatf("packet seq %0d handle %h group %h walker %0d incomplete: count %s, %0d replicas seen of %0d",
                         open[i].seq, open[i].desc.handle, open[i].desc.group, open[i].walker,
                         open[i].counted ? "seen" : "missing", open[i].replicas_seen, open[i].outcomes[0].count));
        shown++;
      end
    endfunction
  endclass

endpackage
