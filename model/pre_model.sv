package pre_model;

  localparam int MAX_HOPS = 2047;
  localparam int NODES = 4096;
  localparam int TABLES = 4;
  localparam int ROWS = 256;
  localparam int SESSIONS = 32;

  // field layouts, most significant field first
  typedef struct packed {
    bit [8:0]  meta;
    bit        mirror;
    bit [4:0]  session;
    bit        excl_valid;
    bit [15:0] excl_id;
    bit        group_valid;
    bit [11:0] group;
    bit [4:0]  in_port;
    bit [13:0] length;
    bit [31:0] handle;
  } desc_t;

  typedef struct packed {
    bit [1:0]  parity;
    bit        prune_off;
    bit [31:0] ports;
    bit [15:0] rid;
    bit        last;
    bit [11:0] next;
  } node_t;

  typedef struct packed {
    bit [1:0]  parity;
    bit        spare;
    bit        valid;
    bit [11:0] head;
  } group_entry_t;

  typedef struct packed {
    bit        parity;
    bit [8:0]  meta;
    bit [15:0] rid;
    bit [13:0] trunc_len;
    bit [4:0]  port;
    bit        valid;
  } session_t;

  typedef struct packed {
    bit [15:0] copy_index;
    bit [4:0]  session;
    bit        mirror;
    bit [11:0] group;
    bit [4:0]  in_port;
    bit [8:0]  meta;
    bit [15:0] rid;
    bit [2:0]  port_high;
    bit [13:0] length;
    bit [31:0] handle;
  } replica_fields_t;

  function automatic bit [1:0] walker_of(bit [11:0] group);
    return group[1:0] ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8] ^ group[11:10];
  endfunction

  // group of walker w in table row and entry position
  function automatic bit [11:0] group_at(int walker, int row, int position);
    bit [11:0] group;
    group = {row[7:0], position[1:0], 2'b00};
    group[1:0] = walker[1:0] ^ walker_of(group);
    return group;
  endfunction

  // parity
  function automatic bit [1:0] node_parity(bit [63:0] word);
    return {^word[61:31], ^word[30:0]};
  endfunction

  function automatic bit node_ok(bit [63:0] word);
    return word[63:62] == node_parity(word);
  endfunction

  function automatic bit [1:0] group_parity(bit [15:0] entry);
    return {^entry[13:7], ^entry[6:0]};
  endfunction

  function automatic bit group_ok(bit [15:0] entry);
    return entry[15:14] == group_parity(entry);
  endfunction

  function automatic bit session_ok(bit [45:0] entry);
    return ^entry == 1'b0;
  endfunction

  function automatic bit [14:0] replica_parity(bit [112:0] fields);
    bit [14:0] parity;
    parity = '0;
    for (int i = 0; i < 113; i++) parity[i % 15] ^= fields[i];
    return parity;
  endfunction

  // entry builders with good parity
  function automatic bit [63:0] make_node(bit [11:0] next, bit last, bit [15:0] rid, bit [31:0] ports, bit prune_off);
    node_t node;
    node = '{parity: 2'b00, prune_off: prune_off, ports: ports, rid: rid, last: last, next: next};
    node.parity = node_parity(node);
    return node;
  endfunction

  function automatic bit [15:0] make_group_entry(bit [11:0] head, bit valid, bit spare);
    group_entry_t entry;
    entry = '{parity: 2'b00, spare: spare, valid: valid, head: head};
    entry.parity = group_parity(entry);
    return entry;
  endfunction

  function automatic bit [45:0] make_session(bit valid, bit [4:0] port, bit [13:0] trunc_len, bit [15:0] rid, bit [8:0] meta);
    session_t entry;
    entry = '{parity: 1'b0, meta: meta, rid: rid, trunc_len: trunc_len, port: port, valid: valid};
    entry.parity = ^entry;
    return entry;
  endfunction

  function automatic bit [127:0] make_replica(replica_fields_t fields);
    return {replica_parity(fields), fields};
  endfunction

  // register addresses
  localparam bit [15:0] NODE_BASE = 16'h0000;
  localparam bit [15:0] GROUP_BASE = 16'h2000;
  localparam bit [15:0] SESSION_BASE = 16'h2800;
  localparam bit [15:0] CONTROL = 16'h3000;
  localparam bit [15:0] STATUS = 16'h3001;
  localparam bit [15:0] DRAIN = 16'h3002;
  localparam bit [15:0] NODE_ERRORS = 16'h3003;
  localparam bit [15:0] HOP_LIMITS = 16'h3004;
  localparam bit [15:0] GROUP_ERRORS = 16'h3005;
  localparam bit [15:0] SESSION_MISSES = 16'h3006;

  function automatic bit [15:0] node_address(bit [11:0] pointer);
    return NODE_BASE | {3'b000, pointer, 1'b0};
  endfunction

  function automatic bit [15:0] group_address(int table_index, int row);
    return GROUP_BASE | {5'b00000, table_index[1:0], row[7:0], 1'b0};
  endfunction

  function automatic bit [15:0] session_address(int entry);
    return SESSION_BASE | {10'b0, entry[4:0], 1'b0};
  endfunction

  // one packet's outcome
  class expansion;
    bit [127:0] replicas[$];
    int lanes[$];
    int count;
    bit unknown;
    int node_errors;
    int hop_limits;
    int group_errors;
    int session_misses;

    function new();
      count = 0;
      unknown = 0;
      node_errors = 0;
      hop_limits = 0;
      group_errors = 0;
      session_misses = 0;
    endfunction
  endclass

  // table contents and the copy rules
  class reference;
    bit [63:0] nodes[NODES];
    bit node_known[NODES];
    bit [63:0] group_rows[TABLES][ROWS];
    bit group_row_known[TABLES][ROWS];
    bit [45:0] sessions[SESSIONS];
    bit session_known[SESSIONS];

    function new();
      foreach (nodes[i]) begin
        nodes[i] = '0;
        node_known[i] = 1'b0;
      end
      foreach (group_rows[t, r]) begin
        group_rows[t][r] = '0;
        group_row_known[t][r] = 1'b0;
      end
      foreach (sessions[i]) begin
        sessions[i] = '0;
        session_known[i] = 1'b0;
      end
    endfunction

    // a committed 64-bit write at an even word address
    function bit commit(bit [15:0] address, bit [63:0] value);
      if (address < 16'h2000) begin
        nodes[address[12:1]] = value;
        node_known[address[12:1]] = 1'b1;
        return 1'b1;
      end
      if (address < 16'h2800) begin
        group_rows[address[10:9]][address[8:1]] = value;
        group_row_known[address[10:9]][address[8:1]] = 1'b1;
        return 1'b1;
      end
      if (address < 16'h2840) begin
        sessions[address[5:1]] = value[45:0];
        session_known[address[5:1]] = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // the stored entry behind a table address, zero-extended to 64 bits
    function bit entry_at(bit [15:0] address, output bit [63:0] value);
      value = '0;
      if (address < 16'h2000) begin
        value = nodes[address[12:1]];
        return node_known[address[12:1]];
      end
      if (address < 16'h2800) begin
        value = group_rows[address[10:9]][address[8:1]];
        return group_row_known[address[10:9]][address[8:1]];
      end
      if (address < 16'h2840) begin
        value = {18'b0, sessions[address[5:1]]};
        return session_known[address[5:1]];
      end
      return 1'b0;
    endfunction

    function bit [15:0] group_entry(bit [11:0] group, output bit known);
      bit [63:0] row;
      bit [1:0] walker;
      walker = walker_of(group);
      row = group_rows[walker][group[11:4]];
      known = group_row_known[walker][group[11:4]];
      return row[16*group[3:2] +: 16];
    endfunction

    function expansion expand(desc_t desc);
      expansion result;
      replica_fields_t fields;
      session_t session;
      group_entry_t entry;
      node_t node;
      bit known;
      bit [11:0] pointer;
      int hops;

      result = new();
      fields = '0;
      fields.handle = desc.handle;
      fields.in_port = desc.in_port;
      fields.group = desc.group;
      fields.session = desc.session;

      // mirror copy
      if (desc.mirror) begin
        if (!session_known[desc.session]) result.unknown = 1'b1;
        session = sessions[desc.session];
        if (session.valid && session_ok(session)) begin
          fields.length = desc.length < session.trunc_len ? desc.length : session.trunc_len;
          fields.port_high = session.port[4:2];
          fields.rid = session.rid;
          fields.meta = session.meta;
          fields.mirror = 1'b1;
          fields.copy_index = 16'(result.count);
          result.replicas.push_back(make_replica(fields));
          result.lanes.push_back(int'(session.port[1:0]));
          result.count++;
        end else begin
          result.session_misses = 1;
        end
      end

      // group lookup
      if (!desc.group_valid) return result;
      entry = group_entry(desc.group, known);
      if (!known) begin
        result.unknown = 1'b1;
        return result;
      end
      if (!group_ok(entry)) begin
        result.group_errors = 1;
        return result;
      end
      if (!entry.valid) return result;

      // walk
      fields.length = desc.length;
      fields.meta = desc.meta;
      fields.mirror = 1'b0;
      pointer = entry.head;
      hops = 0;
      forever begin
        if (!node_known[pointer]) begin
          result.unknown = 1'b1;
          return result;
        end
        node = nodes[pointer];
        hops++;
        if (!node_ok(node)) begin
          result.node_errors = 1;
          return result;
        end
        if (!(desc.excl_valid && node.rid == desc.excl_id)) begin
          for (int port = 0; port < 32; port++) begin
            if (!node.ports[port]) continue;
            if (port == int'(desc.in_port) && !node.prune_off) continue;
            fields.port_high = port[4:2];
            fields.rid = node.rid;
            fields.copy_index = 16'(result.count);
            result.replicas.push_back(make_replica(fields));
            result.lanes.push_back(port % 4);
            result.count++;
          end
        end
        if (node.last) return result;
        if (hops == MAX_HOPS) begin
          result.hop_limits = 1;
          return result;
        end
        pointer = node.next;
      end
    endfunction
  endclass

endpackage
