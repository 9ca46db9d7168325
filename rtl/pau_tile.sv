// Match tile: holds a quarter of the home atoms, tests each against LANES streamed atoms a
// cycle, sends the pairs it keeps and sums the force returns for its home atoms. Every port
// but scan_en, test_mode and tile_id is registered at the edge. The broadcast beats drive the
// sweep unit and the lanes, the kept pairs leave through the pair unit under credit, and
// DRAIN beats read the accumulator back as four beats on acc_data.
module pau_tile (
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic [$clog2(pau_pkg::TILES)-1:0]    tile_id,
  input  logic                                 bcast_valid,
  input  logic [1:0]                           bcast_op,
  input  logic [pau_pkg::BCAST_ADDR_BITS-1:0]  bcast_addr,
  input  logic [2*pau_pkg::RECORD_BITS-1:0]    bcast_data,
  output logic                                 lane_free,
  output logic                                 sweep_busy,
  output logic                                 tile_idle,
  output logic                                 acc_valid,
  output logic [31:0]                          acc_data,
  output logic                                 pair_valid,
  output logic [pau_pkg::PAIR_BITS-1:0]        pair_data,
  input  logic                                 pair_credit,
  input  logic                                 force_valid,
  input  logic [pau_pkg::FORCE_BITS-1:0]       force_data,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out
);

  localparam int LANES = pau_pkg::LANES;

  logic rst_core_n_q;
  logic rst;

  logic         bcast_valid_q;
  logic [1:0]   bcast_op_q;
  logic [10:0]  bcast_addr_q;
  logic [127:0] bcast_data_q;
  logic         bcast_clk;
  logic         force_valid_q;
  logic [102:0] force_data_q;
  logic         force_clk;
  logic         pair_credit_q;

  logic [59:0]      lo;
  logic [62:0]      hi;
  logic [21:0]      cutoff;
  logic [9:0]       n_home;
  logic [LANES-1:0] shadow_load;
  logic             shadow_clear;
  logic [8:0]       upper_index;
  logic             swap;
  logic             advance;
  logic             stall;
  logic             home_valid;
  logic [6:0]       home_entry;
  logic [59:0]      home_position;
  logic [6:0]       pair_home_entry;
  logic [3:0]       pair_home_type;
  logic             sweep_pending;

  logic [LANES-1:0]       push;
  logic [LANES-1:0][45:0] push_pair;
  logic                   pairs_pending;

  logic        drain_beat;
  logic        acc_busy;
  logic        acc_rd_valid;
  logic [31:0] acc_rd_fx;
  logic [31:0] acc_rd_fy;
  logic [31:0] acc_rd_fz;
  logic [15:0] acc_rd_count;
  logic [1:0]  return_beat;
  logic        return_load;
  logic [31:0] return_word;
  logic        return_clk;

  logic [3:0] unused_scan_in;
  logic [8:0] unused_force_index;

  // reset
  always_ff @(posedge clk_core) begin
    rst_core_n_q <= rst_core_n;
  end

  // In test mode the pin drives the reset directly so the tester controls it.
  assign rst = test_mode ? ~rst_core_n : ~rst_core_n_q;

  // broadcast input
  always_ff @(posedge clk_core) begin
    if (rst) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
  end

  pau_clock_gate u_bcast_gate (
    .clk       (clk_core),
    .enable    (bcast_valid),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_op_q <= bcast_op;
    bcast_addr_q <= bcast_addr;
    bcast_data_q <= bcast_data;
  end

  // force input
  always_ff @(posedge clk_core) begin
    if (rst) begin
      force_valid_q <= 1'b0;
    end else begin
      force_valid_q <= force_valid;
    end
  end

  pau_clock_gate u_force_gate (
    .clk       (clk_core),
    .enable    (force_valid),
    .scan_en   (scan_en),
    .gated_clk (force_clk)
  );

  // The streamed index of a return is not needed in the tile and is not registered.
  always_ff @(posedge force_clk) begin
    force_data_q <= force_data[102:0];
  end

  assign unused_force_index = force_data[111:103];

  // credit input
  always_ff @(posedge clk_core) begin
    if (rst) begin
      pair_credit_q <= 1'b0;
    end else begin
      pair_credit_q <= pair_credit;
    end
  end

  // sweep
  pau_tile_sweep u_sweep (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .tile_id         (tile_id),
    .bcast_valid     (bcast_valid_q),
    .bcast_op        (bcast_op_q),
    .bcast_addr      (bcast_addr_q),
    .bcast_data      (bcast_data_q),
    .stall           (stall),
    .lo              (lo),
    .hi              (hi),
    .cutoff          (cutoff),
    .n_home          (n_home),
    .shadow_load     (shadow_load),
    .shadow_clear    (shadow_clear),
    .swap            (swap),
    .advance         (advance),
    .home_valid      (home_valid),
    .home_entry      (home_entry),
    .home_position   (home_position),
    .pair_home_entry (pair_home_entry),
    .pair_home_type  (pair_home_type),
    .lane_free       (lane_free),
    .sweep_busy      (sweep_busy),
    .busy            (sweep_pending)
  );

  // lanes: even lanes take the record in 63:0 of a SHADOW beat, odd lanes the one in 127:64
  assign upper_index = bcast_addr_q[8:0] + 9'd1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam bit UPPER = (lane % 2) == 1;

    pau_lane u_lane (
      .clk             (clk_core),
      .rst             (rst),
      .scan_en         (scan_en),
      .tile_id         (tile_id),
      .shadow_load     (shadow_load[lane]),
      .shadow_clear    (shadow_clear),
      .shadow_valid_in (UPPER ? bcast_addr_q[9] : 1'b1),
      .shadow_record   (UPPER ? bcast_data_q[127:64] : bcast_data_q[63:0]),
      .shadow_index    (UPPER ? upper_index : bcast_addr_q[8:0]),
      .swap            (swap),
      .lo              (lo),
      .hi              (hi),
      .cutoff          (cutoff),
      .n_home          (n_home),
      .advance         (advance),
      .home_valid      (home_valid),
      .home_entry      (home_entry),
      .home_position   (home_position),
      .pair_home_entry (pair_home_entry),
      .pair_home_type  (pair_home_type),
      .push            (push[lane]),
      .pair            (push_pair[lane])
    );
  end

  // pairs
  pau_tile_pairs u_pairs (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_pair  (push_pair),
    .credit     (pair_credit_q),
    .stall      (stall),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .busy       (pairs_pending)
  );

  // accumulator
  assign drain_beat = bcast_valid_q & (bcast_op_q == pau_pkg::BCAST_DRAIN);

  pau_acc #(
    .COUNT_IN_BITS (1)
  ) u_acc (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .upd_valid   (force_valid_q),
    .upd_entry   (force_data_q[102:96]),
    .upd_fx      (force_data_q[31:0]),
    .upd_fy      (force_data_q[63:32]),
    .upd_fz      (force_data_q[95:64]),
    .upd_count   (1'b1),
    .drain_valid (drain_beat),
    .drain_entry (bcast_addr_q[6:0]),
    .rd_valid    (acc_rd_valid),
    .rd_fx       (acc_rd_fx),
    .rd_fy       (acc_rd_fy),
    .rd_fz       (acc_rd_fz),
    .rd_count    (acc_rd_count),
    .busy        (acc_busy)
  );

  // drain return: fx when the entry arrives, then fy, fz and the count from the held read data
  always_ff @(posedge clk_core) begin
    if (rst) begin
      return_beat <= 2'd0;
      acc_valid <= 1'b0;
    end else begin
      if (acc_rd_valid) begin
        return_beat <= 2'd1;
      end else if (return_beat != 2'd0) begin
        return_beat <= return_beat + 2'd1;
      end
      acc_valid <= return_load;
    end
  end

  assign return_load = acc_rd_valid | (return_beat != 2'd0);

  always_comb begin
    case (return_beat)
      2'd1: return_word = acc_rd_fy;
      2'd2: return_word = acc_rd_fz;
      2'd3: return_word = {16'd0, acc_rd_count};
      default: return_word = acc_rd_fx;
    endcase
  end

  pau_clock_gate u_return_gate (
    .clk       (clk_core),
    .enable    (return_load),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    acc_data <= return_word;
  end

  // Drain beats and drain reads are left out of the idle status, so that the top can check
  // tile_idle before each DRAIN beat and still send one every four cycles.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      tile_idle <= 1'b0;
    end else begin
      tile_idle <= ~(sweep_pending | pairs_pending | force_valid_q | acc_busy
                     | (bcast_valid_q & ~drain_beat));
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;
  assign unused_scan_in = scan_in;

endmodule
