// Reset control for both clock domains. The synchronized core reset first clears the
// port enable, which drops every ready and valid output at the next edge, and then holds
// the top's logic in reset while it runs down the reset pipeline to the tiles. The top's
// logic and the tiles are released on the same edge, and the ports are enabled one cycle
// later, so no port accepts a transfer while any logic behind it is in reset. Each unit
// gets its own copy of the logic reset register and each tile its own copy of the last
// pipeline stage, which keeps the reset trees short.
module pau_top_reset #(
  parameter int COPIES = 1,
  parameter int TILES = 4
) (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic [COPIES-1:0] core_rst,
  output logic [TILES-1:0]  tile_rst_n,
  output logic running,
  output logic port_enable,
  output logic reg_rst
);

  logic              core_sync;
  logic [3:0]        stage;
  logic              stages_set;
  logic [COPIES-1:0] logic_rst;
  logic [TILES-1:0]  tile_stage;

  pau_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_sync)
  );

  pau_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // Stages 0 to 2 lead to the tiles' reset input, and stage 3 stands for the register that
  // each tile puts on that input. Stage 2 here is the top's own copy of the tiles' last
  // stage. The top's logic stays in reset while any stage up to the tiles is asserted, so a
  // reset pulse of one cycle still covers the tiles' reset.
  assign stages_set = core_sync | stage[0] | stage[1] | stage[2];

  // Synthesis would merge stage 2 into one of the tiles' copies and pull the top's reset out
  // to that tile, so the stages are kept.
  (* keep *) always_ff @(posedge clk_core) begin
    stage[0] <= core_sync;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    running <= ~(core_sync | (|stage));
  end

  // Synthesis would merge the copies, which share their input, so each one is kept.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) always_ff @(posedge clk_core) begin
      logic_rst[k] <= stages_set;
    end
  end

  // The tiles' last stage is built and kept once per tile, so the flow can place each copy
  // next to its tile.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    (* keep *) always_ff @(posedge clk_core) begin
      tile_stage[t] <= stage[1];
    end
  end

  assign port_enable = running & ~core_sync;

  // test mode takes both resets from the pin
  assign core_rst = test_mode ? {COPIES{core_sync}} : logic_rst;
  assign tile_rst_n = test_mode ? {TILES{rst_core_n}} : ~tile_stage;

endmodule
