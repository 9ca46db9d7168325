// Reset X-propagation testbench for pau_top
`timescale 1ps / 1ps
module pau_xprop_tb;

  localparam int CORE_HIGH_PS = 454;
  localparam int CORE_LOW_PS = 455;
  localparam int REG_HALF_PS = 2000;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1000;
  localparam int CONTROLS = 11;

  // Checking starts at the eighth clk_core edge after the one that first samples the pin high,
  // the first edge at which a port can accept a transfer. reg_ack gets the same count of
  // clk_reg edges after its own reset.
  localparam int SETTLE_EDGES = 8;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic pos_ready;
  logic drain_valid;
  logic [127:0] drain_data;
  logic pair0_valid;
  logic pair1_valid;
  logic pair2_valid;
  logic pair3_valid;
  logic [45:0] pair0_data;
  logic [45:0] pair1_data;
  logic [45:0] pair2_data;
  logic [45:0] pair3_data;
  logic force0_ready;
  logic force1_ready;
  logic force2_ready;
  logic force3_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [4:0] scan_out;

  pau_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .pos_valid    (1'b0),
    .pos_ready    (pos_ready),
    .pos_data     (128'd0),
    .drain_valid  (drain_valid),
    .drain_ready  (1'b1),
    .drain_data   (drain_data),
    .pair0_valid  (pair0_valid),
    .pair0_ready  (1'b1),
    .pair0_data   (pair0_data),
    .pair1_valid  (pair1_valid),
    .pair1_ready  (1'b1),
    .pair1_data   (pair1_data),
    .pair2_valid  (pair2_valid),
    .pair2_ready  (1'b1),
    .pair2_data   (pair2_data),
    .pair3_valid  (pair3_valid),
    .pair3_ready  (1'b1),
    .pair3_data   (pair3_data),
    .force0_valid (1'b0),
    .force0_ready (force0_ready),
    .force0_data  (112'd0),
    .force1_valid (1'b0),
    .force1_ready (force1_ready),
    .force1_data  (112'd0),
    .force2_valid (1'b0),
    .force2_ready (force2_ready),
    .force2_data  (112'd0),
    .force3_valid (1'b0),
    .force3_ready (force3_ready),
    .force3_data  (112'd0),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (5'd0),
    .scan_out     (scan_out)
  );

  // clocks
  always begin
    #CORE_LOW_PS clk_core = 1'b1;
    #CORE_HIGH_PS clk_core = 1'b0;
  end

  always begin
    #REG_HALF_PS clk_reg = ~clk_reg;
  end

  // both resets from time 0, each released after its minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  // sampling
  int core_released = 0;
  int reg_released = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int misses = 0;
  int seen [CONTROLS];

  task automatic sample(input int index, input string name, input logic value);
    if ($isunknown(value)) begin
      misses++;
      if (seen[index] == 0) begin
        $display("MISS %s %b at %0t ps", name, value, $time);
      end
      seen[index]++;
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (core_released >= SETTLE_EDGES) begin
        core_edges++;
        sample(0, "pos_ready", pos_ready);
        sample(1, "drain_valid", drain_valid);
        sample(2, "pair0_valid", pair0_valid);
        sample(3, "pair1_valid", pair1_valid);
        sample(4, "pair2_valid", pair2_valid);
        sample(5, "pair3_valid", pair3_valid);
        sample(6, "force0_ready", force0_ready);
        sample(7, "force1_ready", force1_ready);
        sample(8, "force2_ready", force2_ready);
        sample(9, "force3_ready", force3_ready);
      end
      core_released++;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b1) begin
      if (reg_released >= SETTLE_EDGES) begin
        reg_edges++;
        sample(10, "reg_ack", reg_ack);
      end
      reg_released++;
    end
  end

  initial begin
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    repeat (SETTLE_EDGES + RUN_CYCLES) @(posedge clk_core);
    #1;
    $display("DONE %0d core edges %0d reg edges %0d misses", core_edges, reg_edges, misses);
    $finish;
  end

endmodule
