// Stand-in for pau_top that leaves drain_valid undriven, for the X-propagation self-test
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

  logic core_rst;
  logic reg_rst;

  pau_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  pau_reset_sync u_reg_sync (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  always_ff @(posedge clk_core) begin
    pos_ready <= 1'b0;
    pair0_valid <= 1'b0;
    pair1_valid <= 1'b0;
    pair2_valid <= 1'b0;
    pair3_valid <= 1'b0;
    force0_ready <= ~core_rst;
    force1_ready <= ~core_rst;
    force2_ready <= ~core_rst;
    force3_ready <= ~core_rst;
  end

  always_ff @(posedge clk_reg) begin
    reg_ack <= 1'b0;
  end

  assign drain_data = '0;
  assign pair0_data = '0;
  assign pair1_data = '0;
  assign pair2_data = '0;
  assign pair3_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
