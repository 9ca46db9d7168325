// Step settings, home store and sweep sequencer of the match tile.
// CONFIG beats load the step settings and this tile's home count, HOME beats write the home
// store, and SHADOW beats fill the lane shadows. Once a group is complete and the previous
// sweep has read its last entry, the sequencer reads home entries 0 to count - 1, one a cycle,
// and holds while a lane queue is full. The read data is registered before it reaches the
// lanes, and the shadows move into the lanes together with the first entry of their sweep.
module pau_tile_sweep (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [1:0]                tile_id,
  input  logic                      bcast_valid,
  input  logic [1:0]                bcast_op,
  input  logic [10:0]               bcast_addr,
  input  logic [127:0]              bcast_data,
  input  logic                      stall,
  output logic [59:0]               lo,
  output logic [62:0]               hi,
  output logic [21:0]               cutoff,
  output logic [9:0]                n_home,
  output logic [pau_pkg::LANES-1:0] shadow_load,
  output logic                      shadow_clear,
  output logic                      swap,
  output logic                      advance,
  output logic                      home_valid,
  output logic [6:0]                home_entry,
  output logic [59:0]               home_position,
  output logic [6:0]                pair_home_entry,
  output logic [3:0]                pair_home_type,
  output logic                      lane_free,
  output logic                      sweep_busy,
  output logic                      busy
);

  localparam int LANES = pau_pkg::LANES;
  localparam int BEATS = (LANES + 1) / 2;
  localparam int BEAT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;

  logic config_low;
  logic config_high;
  logic home_beat;
  logic shadow_beat;
  logic shadow_last;

  logic [7:0] home_count;
  logic [7:0] count_in;
  logic       count_zero;
  logic       config_low_clk;
  logic       config_high_clk;

  logic [8:0] home_index;
  logic [8:0] home_index_next;
  logic       home_low_match;
  logic       home_high_match;
  logic       home_write;
  logic [6:0] home_write_entry;
  logic [63:0] home_write_record;

  logic [BEAT_BITS-1:0] beat;
  logic                 shadow_full;

  logic       active;
  logic [6:0] next_entry;
  logic       can_read;
  logic       sweep_read;
  logic       start;
  logic       empty_swap;
  logic [6:0] read_entry;
  logic [7:0] following;

  logic        ram_enable;
  logic [6:0]  ram_addr;
  logic [63:0] home_record;
  logic        read_valid;
  logic        read_first;
  logic [6:0]  read_entry_q;
  logic [3:0]  home_type;
  logic        home_clk;

  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic [6:0] s1_entry;
  logic [3:0] s1_type;
  logic [6:0] s2_entry;
  logic [3:0] s2_type;
  logic       s1_clk;
  logic       s2_clk;
  logic       s3_clk;

  // broadcast decode
  assign config_low = bcast_valid & (bcast_op == pau_pkg::BCAST_CONFIG) & ~bcast_addr[0];
  assign config_high = bcast_valid & (bcast_op == pau_pkg::BCAST_CONFIG) & bcast_addr[0];
  assign home_beat = bcast_valid & (bcast_op == pau_pkg::BCAST_HOME);
  assign shadow_beat = bcast_valid & (bcast_op == pau_pkg::BCAST_SHADOW);
  assign shadow_last = shadow_beat & bcast_addr[10];

  // step settings
  pau_clock_gate u_config_low_gate (
    .clk       (clk),
    .enable    (config_low),
    .scan_en   (scan_en),
    .gated_clk (config_low_clk)
  );

  always_ff @(posedge config_low_clk) begin
    lo <= bcast_data[59:0];
    hi <= bcast_data[122:60];
  end

  // Home atoms k < N_HOME with k mod 4 = tile_id: one per full round of four, plus one when
  // the last partial round reaches this tile.
  assign count_in = bcast_data[41:34] + {7'd0, bcast_data[33:32] > tile_id};

  pau_clock_gate u_config_high_gate (
    .clk       (clk),
    .enable    (config_high),
    .scan_en   (scan_en),
    .gated_clk (config_high_clk)
  );

  always_ff @(posedge config_high_clk) begin
    cutoff <= bcast_data[21:0];
    n_home <= bcast_data[41:32];
    home_count <= count_in;
  end

  assign count_zero = (home_count == 8'd0);

  // home writes
  assign home_index = bcast_addr[8:0];
  assign home_index_next = home_index + 9'd1;
  assign home_low_match = (home_index[1:0] == tile_id);
  assign home_high_match = bcast_addr[9] & (home_index_next[1:0] == tile_id);
  assign home_write = home_beat & (home_low_match | home_high_match);
  assign home_write_entry = home_low_match ? home_index[8:2] : home_index_next[8:2];
  assign home_write_record = home_low_match ? bcast_data[63:0] : bcast_data[127:64];

  // shadow beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (shadow_beat) begin
      beat <= shadow_last ? '0 : beat + 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shadow_load
    assign shadow_load[lane] = shadow_beat & (beat == BEAT_BITS'(lane / 2));
  end

  assign shadow_clear = shadow_beat & (beat == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_full <= 1'b0;
    end else begin
      shadow_full <= (shadow_full & ~(start | empty_swap)) | shadow_last;
    end
  end

  // sweep sequencer
  assign advance = ~stall;
  assign can_read = advance & ~home_beat;
  assign sweep_read = can_read & (active | (shadow_full & ~count_zero));
  assign start = sweep_read & ~active;
  assign empty_swap = shadow_full & count_zero & advance;
  assign read_entry = active ? next_entry : 7'd0;
  assign following = {1'b0, read_entry} + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (sweep_read) begin
      active <= (following != home_count);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read) begin
      next_entry <= following[6:0];
    end
  end

  // home store
  assign ram_enable = home_write | sweep_read;
  assign ram_addr = home_beat ? home_write_entry : read_entry;

  pau_home_ram u_home_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (home_write),
    .addr   (ram_addr),
    .wdata  (home_write_record),
    .rdata  (home_record)
  );

  // The read data holds in the macro while the sweep stalls, so the item waits at its output.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read) begin
      read_entry_q <= read_entry;
      read_first <= ~active;
    end
  end

  // home register, the lanes' input
  always_ff @(posedge clk) begin
    if (rst) begin
      home_valid <= 1'b0;
    end else if (advance) begin
      home_valid <= read_valid;
    end
  end

  pau_clock_gate u_home_gate (
    .clk       (clk),
    .enable    (advance & read_valid),
    .scan_en   (scan_en),
    .gated_clk (home_clk)
  );

  always_ff @(posedge home_clk) begin
    home_entry <= read_entry_q;
    home_type <= home_record[63:60];
    home_position <= home_record[59:0];
  end

  // The lanes take the new group as its first entry enters the home register, so the lanes
  // always hold the group of the entry they test. An empty sweep swaps straight away.
  assign swap = (advance & read_valid & read_first) | empty_swap;

  // home entry and type alongside the lane stages
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= home_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  pau_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (advance & home_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_entry <= home_entry;
    s1_type <= home_type;
  end

  pau_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (advance & s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_entry <= s1_entry;
    s2_type <= s1_type;
  end

  pau_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (advance & s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    pair_home_entry <= s2_entry;
    pair_home_type <= s2_type;
  end

  // status outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_free <= 1'b0;
      sweep_busy <= 1'b0;
    end else begin
      lane_free <= swap;
      sweep_busy <= sweep_read | (stall & (active | (shadow_full & ~count_zero)));
    end
  end

  assign busy = active | shadow_full | (beat != '0) | read_valid | home_valid
              | s1_valid | s2_valid | s3_valid;

endmodule
