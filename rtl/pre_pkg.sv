package pre_pkg;

  // sizes
  localparam int WALKERS = 4;
  localparam int BANKS = 16;
  localparam int QUADRANTS = 4;
  localparam int LANES = 4;
  localparam int PTR_W = 12;
  localparam int ROW_W = 8;
  localparam int MAX_HOPS = 2047;
  localparam int HOP_W = 11;
  localparam int COUNT_W = 16;

  // descriptor fields, bit positions in ingN_desc
  localparam int D_HANDLE = 0;
  localparam int D_LENGTH = 32;
  localparam int D_IN_PORT = 46;
  localparam int D_GROUP = 51;
  localparam int D_GROUP_VALID = 63;
  localparam int D_EXCL_ID = 64;
  localparam int D_EXCL_VALID = 80;
  localparam int D_SESSION = 81;
  localparam int D_MIRROR = 86;
  localparam int D_META = 87;

  typedef struct packed {
    logic [8:0]  meta;
    logic        mirror;
    logic [4:0]  session;
    logic        excl_valid;
    logic [15:0] excl_id;
    logic        group_valid;
    logic [11:0] group;
    logic [4:0]  in_port;
    logic [13:0] length;
    logic [31:0] handle;
  } desc_t;

  // replication node, 64 bits
  typedef struct packed {
    logic [1:0]  parity;
    logic        prune_off;
    logic [31:0] ports;
    logic [15:0] rid;
    logic        last;
    logic [11:0] next;
  } node_t;

  // group table entry, four to a 64-bit row
  typedef struct packed {
    logic [1:0]  parity;
    logic        spare;
    logic        valid;
    logic [11:0] head;
  } group_entry_t;

  // session table entry, 46 bits
  typedef struct packed {
    logic        parity;
    logic [8:0]  meta;
    logic [15:0] rid;
    logic [13:0] trunc_len;
    logic [4:0]  port;
    logic        valid;
  } session_t;

  // replica fields ahead of the 15 parity bits
  typedef struct packed {
    logic [15:0] copy_index;
    logic [4:0]  session;
    logic        mirror;
    logic [11:0] group;
    logic [4:0]  in_port;
    logic [8:0]  meta;
    logic [15:0] rid;
    logic [2:0]  port_high;
    logic [13:0] length;
    logic [31:0] handle;
  } replica_t;


  // packet record, from the walker queue to the expander's order queue
  typedef struct packed {
    logic        epoch;
    logic        session_error;
    logic        group_error;
    logic [8:0]  mirror_meta;
    logic [15:0] mirror_rid;
    logic [13:0] mirror_len;
    logic [4:0]  mirror_port;
    logic        mirror_copy;
    logic        head_valid;
    logic [11:0] head;
    desc_t       desc;
  } packet_t;

  // node queue entry, from the walker to the expander
  typedef struct packed {
    logic        hop_limit;
    logic        parity_error;
    logic        ends_walk;
    logic        has_node;
    logic        prune_off;
    logic [15:0] rid;
    logic [31:0] ports;
  } node_entry_t;

  localparam int NODE_DEPTH = 4;
  localparam int NODE_FREE_W = $clog2(NODE_DEPTH + 1);

  localparam int REPLICA_FIELDS_W = $bits(replica_t);
  localparam int REPLICA_PARITY_W = 15;

  // walker that owns a group: xor of its six 2-bit pairs
  function automatic logic [1:0] group_walker(input logic [11:0] group);
    group_walker = group[1:0] ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8] ^ group[11:10];
  endfunction

  // even parity on each half of a node
  function automatic logic node_parity_ok(input node_t node);
    logic [63:0] bits;
    bits = node;
    node_parity_ok = ~(^{bits[62], bits[30:0]}) & ~(^{bits[63], bits[61:31]});
  endfunction

  function automatic logic group_parity_ok(input group_entry_t entry);
    logic [15:0] bits;
    bits = entry;
    group_parity_ok = ~(^{bits[14], bits[6:0]}) & ~(^{bits[15], bits[13:7]});
  endfunction

  function automatic logic session_parity_ok(input session_t entry);
    session_parity_ok = ~(^entry);
  endfunction

  // parity bit k covers every field bit i with i mod 15 = k
  function automatic logic [REPLICA_PARITY_W-1:0] replica_parity(input replica_t fields);
    logic [REPLICA_FIELDS_W-1:0] bits;
    logic [REPLICA_PARITY_W-1:0] parity;
    bits = fields;
    parity = '0;
    for (int i = 0; i < REPLICA_FIELDS_W; i++) begin
      parity[i % REPLICA_PARITY_W] = parity[i % REPLICA_PARITY_W] ^ bits[i];
    end
    replica_parity = parity;
  endfunction

endpackage
