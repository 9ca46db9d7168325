package pau_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int TILES = 4;
  localparam int MAX_ATOMS = 512;
  localparam int HOME_ENTRIES = 128;
  localparam int PAIR_CREDITS = 8;

  // record fields
  localparam int COORD_BITS = 20;
  localparam int TYPE_BITS = 4;
  localparam int RECORD_BITS = 64;
  localparam int REDUCE_SHIFT = 6;
  localparam int DIST_BITS = 22;

  // pair record: {stream_index, home_entry, stream_type, home_type, dist_sq}
  localparam int PAIR_BITS = 46;

  // force return: {stream_index, home_entry, fz, fy, fx}
  localparam int FORCE_BITS = 112;

  // broadcast operations
  typedef enum logic [1:0] {
    BCAST_CONFIG = 2'd0,
    BCAST_HOME   = 2'd1,
    BCAST_SHADOW = 2'd2,
    BCAST_DRAIN  = 2'd3
  } bcast_op_t;

  localparam int BCAST_ADDR_BITS = 11;

endpackage
