// Balchik-PAU top level: four match tiles around the halo store, the broadcast to the
// tiles, the pair and force ports, the import-force accumulator, the drain, the registers
// and the reset control. Tile 0 sits at the end of the short leg, so its pair and force
// routes carry two pipeline stages each way. The pair routes of tiles 1 to 3 carry one,
// which keeps their pair buffers fed from registers, and their force routes none.
module pau_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [127:0] pos_data,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         pair0_valid,
  input  logic         pair0_ready,
  output logic [45:0]  pair0_data,
  output logic         pair1_valid,
  input  logic         pair1_ready,
  output logic [45:0]  pair1_data,
  output logic         pair2_valid,
  input  logic         pair2_ready,
  output logic [45:0]  pair2_data,
  output logic         pair3_valid,
  input  logic         pair3_ready,
  output logic [45:0]  pair3_data,
  input  logic         force0_valid,
  output logic         force0_ready,
  input  logic [111:0] force0_data,
  input  logic         force1_valid,
  output logic         force1_ready,
  input  logic [111:0] force1_data,
  input  logic         force2_valid,
  output logic         force2_ready,
  input  logic [111:0] force2_data,
  input  logic         force3_valid,
  output logic         force3_ready,
  input  logic [111:0] force3_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int TILES = pau_pkg::TILES;
  localparam int FAR_STAGES = 2;
  localparam int NEAR_PAIR_STAGES = 1;
  localparam int STATUS_STAGES = 2;
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_DRAIN = 2'd3;

  // reset copies: control, import banks, drain, then one per port
  localparam int RESET_CONTROL = 0;
  localparam int RESET_IMPORT = 1;
  localparam int RESET_DRAIN = 2;
  localparam int RESET_PORT = 3;
  localparam int RESET_COPIES = RESET_PORT + TILES;

  // reset
  logic [RESET_COPIES-1:0] core_rst;
  logic [3:0] tile_rst_n;
  logic running;
  logic port_enable;
  logic reg_rst;

  // register port
  logic        request_level;
  logic        request_write;
  logic [15:0] request_addr;
  logic [21:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] core_rdata;
  logic        start_write;
  logic        armed;
  logic [9:0]  n_stream;
  logic [9:0]  n_stream_next;
  logic [9:0]  n_home;
  logic [21:0] cutoff_sq;
  logic [19:0] lo_x;
  logic [19:0] lo_y;
  logic [19:0] lo_z;
  logic [20:0] hi_x;
  logic [20:0] hi_y;
  logic [20:0] hi_z;

  // step
  logic         pos_accept;
  logic [7:0]   flit_index;
  logic [9:0]   step_n_stream;
  logic [9:0]   step_n_home;
  logic [21:0]  step_cutoff_sq;
  logic [122:0] step_bounds;
  logic [1:0]   phase;
  logic         config_valid;
  logic         config_word;
  logic         match_enable;
  logic         drain_begin;
  logic         drain_clear;
  logic         transfer_seen;
  logic         drain_done;
  logic [31:0]  pass_cycles;

  // load, match and broadcast
  logic         halo_write;
  logic [7:0]   halo_write_index;
  logic [127:0] halo_write_data;
  logic         home_valid;
  logic [8:0]   home_index;
  logic         home_high_valid;
  logic [127:0] home_data;
  logic         load_busy;
  logic         halo_read;
  logic [7:0]   read_addr_a;
  logic [7:0]   read_addr_b;
  logic         shadow_valid;
  logic         shadow_swap;
  logic [10:0]  shadow_addr;
  logic [127:0] shadow_data;
  logic         match_done;
  logic [3:0]   drain_tile;
  logic [6:0]   drain_entry;

  // tiles
  logic [3:0]        bcast_valid;
  logic [3:0][1:0]   bcast_op;
  logic [3:0][10:0]  bcast_addr;
  logic [3:0][127:0] bcast_data;
  logic [3:0]        lane_free;
  logic [3:0]        sweep_busy;
  logic [3:0]        tile_idle;
  logic [3:0]        acc_valid;
  logic [3:0][31:0]  acc_data;
  logic [3:0]        tile_pair_valid;
  logic [3:0][45:0]  tile_pair_data;
  logic [3:0]        tile_pair_credit;
  logic [3:0]        tile_force_valid;
  logic [3:0][111:0] tile_force_data;
  logic [3:0]        scan_link [TILES+1];

  // tile status, seen at the top
  logic [3:0]        lane_free_seen;
  logic [3:0]        sweep_busy_seen;
  logic [3:0]        tile_idle_seen;
  logic [3:0]        acc_valid_seen;
  logic [3:0][31:0]  acc_data_seen;

  // pair and force ports
  logic [3:0]         pair_valid;
  logic [3:0]         pair_ready;
  logic [3:0][45:0]   pair_data;
  logic [3:0]         pair_sent;
  logic [3:0]         pair_empty;
  logic [3:0]         force_valid;
  logic [3:0]         force_ready;
  logic [3:0][111:0]  force_data;
  logic [3:0][3:0]       queue_valid;
  logic [3:0][3:0][6:0]  queue_entry;
  logic [3:0][3:0][95:0] queue_sum;
  logic [3:0][3:0][2:0]  queue_count;
  logic [3:0][3:0]       queue_grant;
  logic [3:0]         stray;
  logic [3:0]         returned;
  logic [3:0]         force_idle;

  // import banks and drain
  logic         bank_read;
  logic [8:0]   bank_read_index;
  logic         bank_flit_valid;
  logic [111:0] bank_flit_data;
  logic         banks_idle;

  // The clk_reg chain input is for the chains that the flow inserts in the top.
  logic unused_scan_in;

  // port bundles
  assign pair0_valid = pair_valid[0];
  assign pair1_valid = pair_valid[1];
  assign pair2_valid = pair_valid[2];
  assign pair3_valid = pair_valid[3];
  assign pair0_data = pair_data[0];
  assign pair1_data = pair_data[1];
  assign pair2_data = pair_data[2];
  assign pair3_data = pair_data[3];
  assign pair_ready = {pair3_ready, pair2_ready, pair1_ready, pair0_ready};

  assign force_valid = {force3_valid, force2_valid, force1_valid, force0_valid};
  assign force_data = {force3_data, force2_data, force1_data, force0_data};
  assign force0_ready = force_ready[0];
  assign force1_ready = force_ready[1];
  assign force2_ready = force_ready[2];
  assign force3_ready = force_ready[3];

  // reset control
  pau_top_reset #(
    .COPIES (RESET_COPIES),
    .TILES  (TILES)
  ) u_reset (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .test_mode   (test_mode),
    .core_rst    (core_rst),
    .tile_rst_n  (tile_rst_n),
    .running     (running),
    .port_enable (port_enable),
    .reg_rst     (reg_rst)
  );

  // register port
  pau_top_reg_port u_reg_port (
    .clk               (clk_reg),
    .rst               (reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata)
  );

  pau_top_regs u_regs (
    .clk               (clk_core),
    .rst               (core_rst[RESET_CONTROL]),
    .scan_en           (scan_en),
    .running           (running),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .core_rdata        (core_rdata),
    .phase             (phase),
    .pass_cycles       (pass_cycles),
    .stray             (stray),
    .start             (start_write),
    .armed             (armed),
    .n_stream          (n_stream),
    .n_stream_next     (n_stream_next),
    .n_home            (n_home),
    .cutoff_sq         (cutoff_sq),
    .lo_x              (lo_x),
    .lo_y              (lo_y),
    .lo_z              (lo_z),
    .hi_x              (hi_x),
    .hi_y              (hi_y),
    .hi_z              (hi_z)
  );

  // step control
  assign drain_clear = (&tile_idle_seen) & (&pair_empty) & (&force_idle) & banks_idle;
  assign transfer_seen = (|returned) | (|pair_sent);

  pau_top_step u_step (
    .clk            (clk_core),
    .rst            (core_rst[RESET_CONTROL]),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .armed          (armed),
    .start_write    (start_write),
    .n_stream       (n_stream),
    .n_stream_next  (n_stream_next),
    .n_home         (n_home),
    .cutoff_sq      (cutoff_sq),
    .lo_x           (lo_x),
    .lo_y           (lo_y),
    .lo_z           (lo_z),
    .hi_x           (hi_x),
    .hi_y           (hi_y),
    .hi_z           (hi_z),
    .pos_valid      (pos_valid),
    .pos_ready      (pos_ready),
    .pos_accept     (pos_accept),
    .flit_index     (flit_index),
    .step_n_stream  (step_n_stream),
    .step_n_home    (step_n_home),
    .step_cutoff_sq (step_cutoff_sq),
    .step_bounds    (step_bounds),
    .phase          (phase),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .match_enable   (match_enable),
    .drain_begin    (drain_begin),
    .load_busy      (load_busy),
    .match_done     (match_done),
    .sweep_seen     (|sweep_busy_seen),
    .drain_clear    (drain_clear),
    .transfer_seen  (transfer_seen),
    .drain_done     (drain_done),
    .pass_cycles    (pass_cycles)
  );

  // position intake and halo store
  pau_top_load u_load (
    .clk              (clk_core),
    .rst              (core_rst[RESET_CONTROL]),
    .scan_en          (scan_en),
    .pos_accept       (pos_accept),
    .pos_data         (pos_data),
    .flit_index       (flit_index),
    .step_n_home      (step_n_home),
    .halo_write       (halo_write),
    .halo_write_index (halo_write_index),
    .halo_write_data  (halo_write_data),
    .home_valid       (home_valid),
    .home_index       (home_index),
    .home_high_valid  (home_high_valid),
    .home_data        (home_data),
    .load_busy        (load_busy)
  );

  pau_top_halo u_halo (
    .clk         (clk_core),
    .write       (halo_write),
    .write_index (halo_write_index),
    .write_data  (halo_write_data),
    .read        (halo_read),
    .read_addr_a (read_addr_a),
    .read_addr_b (read_addr_b),
    .shadow_swap (shadow_swap),
    .shadow_data (shadow_data)
  );

  // streamed groups
  pau_top_match u_match (
    .clk            (clk_core),
    .rst            (core_rst[RESET_CONTROL]),
    .step_idle      (phase == PHASE_IDLE),
    .match_enable   (match_enable),
    .step_n_stream  (step_n_stream),
    .lane_free_seen (lane_free_seen),
    .halo_read      (halo_read),
    .read_addr_a    (read_addr_a),
    .read_addr_b    (read_addr_b),
    .shadow_valid   (shadow_valid),
    .shadow_swap    (shadow_swap),
    .shadow_addr    (shadow_addr),
    .match_done     (match_done)
  );

  // broadcast
  pau_top_bcast u_bcast (
    .clk             (clk_core),
    .rst             (core_rst[RESET_CONTROL]),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_word     (config_word),
    .step_bounds     (step_bounds),
    .step_cutoff_sq  (step_cutoff_sq),
    .step_n_home     (step_n_home),
    .home_valid      (home_valid),
    .home_index      (home_index),
    .home_high_valid (home_high_valid),
    .home_data       (home_data),
    .shadow_valid    (shadow_valid),
    .shadow_addr     (shadow_addr),
    .shadow_data     (shadow_data),
    .drain_tile      (drain_tile),
    .drain_entry     (drain_entry),
    .tile_valid      (bcast_valid),
    .tile_op         (bcast_op),
    .tile_addr       (bcast_addr),
    .tile_data       (bcast_data)
  );

  // tiles and their scan chains
  assign scan_link[0] = scan_in[3:0];
  assign scan_out = {1'b0, scan_link[TILES]};
  assign unused_scan_in = scan_in[4];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    pau_tile u_tile (
      .clk_core    (clk_core),
      .rst_core_n  (tile_rst_n[t]),
      .tile_id     (2'(t)),
      .bcast_valid (bcast_valid[t]),
      .bcast_op    (bcast_op[t]),
      .bcast_addr  (bcast_addr[t]),
      .bcast_data  (bcast_data[t]),
      .lane_free   (lane_free[t]),
      .sweep_busy  (sweep_busy[t]),
      .tile_idle   (tile_idle[t]),
      .acc_valid   (acc_valid[t]),
      .acc_data    (acc_data[t]),
      .pair_valid  (tile_pair_valid[t]),
      .pair_data   (tile_pair_data[t]),
      .pair_credit (tile_pair_credit[t]),
      .force_valid (tile_force_valid[t]),
      .force_data  (tile_force_data[t]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_link[t]),
      .scan_out    (scan_link[t+1])
    );

    // Every tile's status comes back over the same number of stages, so the pass counter
    // and the credits see all tiles with the same delay.
    pau_top_pipe #(
      .WIDTH  (4),
      .STAGES (STATUS_STAGES),
      .RESET  (1'b1)
    ) u_status_pipe (
      .clk (clk_core),
      .rst (core_rst[RESET_CONTROL]),
      .d   ({acc_valid[t], tile_idle[t], sweep_busy[t], lane_free[t]}),
      .q   ({acc_valid_seen[t], tile_idle_seen[t], sweep_busy_seen[t], lane_free_seen[t]})
    );

    pau_top_pipe #(
      .WIDTH  (32),
      .STAGES (STATUS_STAGES),
      .RESET  (1'b0)
    ) u_acc_pipe (
      .clk (clk_core),
      .rst (core_rst[RESET_CONTROL]),
      .d   (acc_data[t]),
      .q   (acc_data_seen[t])
    );
  end

  // pair and force ports
  for (genvar n = 0; n < TILES; n++) begin : g_port
    localparam int PAIR_STAGES = (n == 0) ? FAR_STAGES : NEAR_PAIR_STAGES;
    localparam int FORCE_STAGES = (n == 0) ? FAR_STAGES : 0;

    pau_top_pair #(
      .EXTRA_STAGES (PAIR_STAGES)
    ) u_pair (
      .clk              (clk_core),
      .rst              (core_rst[RESET_PORT + n]),
      .scan_en          (scan_en),
      .port_enable      (port_enable),
      .tile_pair_valid  (tile_pair_valid[n]),
      .tile_pair_data   (tile_pair_data[n]),
      .tile_pair_credit (tile_pair_credit[n]),
      .pair_valid       (pair_valid[n]),
      .pair_data        (pair_data[n]),
      .pair_ready       (pair_ready[n]),
      .sent             (pair_sent[n]),
      .empty            (pair_empty[n])
    );

    pau_top_force #(
      .EXTRA_STAGES (FORCE_STAGES)
    ) u_force (
      .clk              (clk_core),
      .rst              (core_rst[RESET_PORT + n]),
      .scan_en          (scan_en),
      .port_enable      (port_enable),
      .armed            (armed),
      .force_valid      (force_valid[n]),
      .force_data       (force_data[n]),
      .force_ready      (force_ready[n]),
      .pair_sent        (pair_sent[n]),
      .tile_force_valid (tile_force_valid[n]),
      .tile_force_data  (tile_force_data[n]),
      .queue_valid      (queue_valid[n]),
      .queue_entry      (queue_entry[n]),
      .queue_sum        (queue_sum[n]),
      .queue_count      (queue_count[n]),
      .queue_grant      (queue_grant[n]),
      .stray            (stray[n]),
      .returned         (returned[n]),
      .idle             (force_idle[n])
    );
  end

  // import-force accumulator
  pau_top_import u_import (
    .clk             (clk_core),
    .rst             (core_rst[RESET_IMPORT]),
    .scan_en         (scan_en),
    .queue_valid     (queue_valid),
    .queue_entry     (queue_entry),
    .queue_sum       (queue_sum),
    .queue_count     (queue_count),
    .queue_grant     (queue_grant),
    .bank_read       (bank_read),
    .bank_read_index (bank_read_index),
    .bank_flit_valid (bank_flit_valid),
    .bank_flit_data  (bank_flit_data),
    .banks_idle      (banks_idle)
  );

  // drain
  pau_top_drain u_drain (
    .clk             (clk_core),
    .rst             (core_rst[RESET_DRAIN]),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .drain_begin     (drain_begin),
    .drain_active    (phase == PHASE_DRAIN),
    .tile_idle_seen  (tile_idle_seen),
    .acc_valid_seen  (acc_valid_seen),
    .acc_data_seen   (acc_data_seen),
    .bank_flit_valid (bank_flit_valid),
    .bank_flit_data  (bank_flit_data),
    .drain_tile      (drain_tile),
    .drain_entry     (drain_entry),
    .bank_read       (bank_read),
    .bank_read_index (bank_read_index),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_done      (drain_done)
  );

endmodule
