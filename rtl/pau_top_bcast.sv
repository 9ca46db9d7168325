// Broadcast pipeline to the four tiles. The first stage selects the beat and sits at the
// halo store, the second is shared, and the third is one copy per tile placed near that
// tile, so every tile sees a beat on the same cycle. A DRAIN beat is valid for one tile
// only. Data stages are clock-gated by their valid bits.
module pau_top_bcast (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                config_valid,
  input  logic                config_word,
  input  logic [122:0]        step_bounds,
  input  logic [21:0]         step_cutoff_sq,
  input  logic [9:0]          step_n_home,
  input  logic                home_valid,
  input  logic [8:0]          home_index,
  input  logic                home_high_valid,
  input  logic [127:0]        home_data,
  input  logic                shadow_valid,
  input  logic [10:0]         shadow_addr,
  input  logic [127:0]        shadow_data,
  input  logic [3:0]          drain_tile,
  input  logic [6:0]          drain_entry,
  output logic [3:0]          tile_valid,
  output logic [3:0][1:0]     tile_op,
  output logic [3:0][10:0]    tile_addr,
  output logic [3:0][127:0]   tile_data
);

  logic [3:0]   source_valid;
  logic [1:0]   source_op;
  logic [10:0]  source_addr;
  logic [127:0] source_data;
  logic [127:0] config_data;

  logic [3:0]   first_valid;
  logic [1:0]   first_op;
  logic [10:0]  first_addr;
  logic [127:0] first_data;
  logic         first_clk;

  logic [3:0]   second_valid;
  logic [1:0]   second_op;
  logic [10:0]  second_addr;
  logic [127:0] second_data;
  logic         second_clk;

  // beat select
  assign config_data = config_word ? {86'd0, step_n_home, 10'd0, step_cutoff_sq} : {5'd0, step_bounds};
  assign source_valid = {4{config_valid | home_valid | shadow_valid}} | drain_tile;

  always_comb begin
    if (config_valid) begin
      source_op = pau_pkg::BCAST_CONFIG;
      source_addr = {10'd0, config_word};
      source_data = config_data;
    end else if (home_valid) begin
      source_op = pau_pkg::BCAST_HOME;
      source_addr = {1'b0, home_high_valid, home_index};
      source_data = home_data;
    end else if (shadow_valid) begin
      source_op = pau_pkg::BCAST_SHADOW;
      source_addr = shadow_addr;
      source_data = shadow_data;
    end else begin
      source_op = pau_pkg::BCAST_DRAIN;
      source_addr = {4'd0, drain_entry};
      source_data = shadow_data;
    end
  end

  // first stage
  pau_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (|source_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_op <= source_op;
    first_addr <= source_addr;
    first_data <= source_data;
  end

  // second stage
  pau_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (|first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_op <= first_op;
    second_addr <= first_addr;
    second_data <= first_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= '0;
      second_valid <= '0;
      tile_valid <= '0;
    end else begin
      first_valid <= source_valid;
      second_valid <= first_valid;
      tile_valid <= second_valid;
    end
  end

  // third stage, one per tile
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic         tile_clk;
    logic [1:0]   op;
    logic [10:0]  addr;
    logic [127:0] data;

    pau_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (second_valid[t]),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      op <= second_op;
      addr <= second_addr;
      data <= second_data;
    end

    assign tile_op[t] = op;
    assign tile_addr[t] = addr;
    assign tile_data[t] = data;
  end

endmodule
