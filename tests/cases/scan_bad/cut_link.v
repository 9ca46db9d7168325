// Copy of intact.v with the link from flop0 to flop1 cut
module scan_case (clk_core, rst_core_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire gated_clk;
 wire scan_buffered;
 wire stage0;
 wire stage0_cut;
 wire stage1;
 wire stage3;
 wire stage3_n;
 wire data_q;

 TIELOx1_ASAP7_75t_R tie_enable (.L(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

 // chain 0
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_in[0]), .Y(scan_buffered));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_buffered), .QN(stage0));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(gated_clk), .D(stage0), .SE(scan_en), .SI(stage0_cut), .QN(stage1));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(gated_clk), .D(stage1), .SE(scan_en), .SI(stage1), .QN(scan_out[0]));

 // chain 1
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk_core), .D(rst_core_n), .SE(scan_en), .SI(scan_in[1]), .QN(stage3));
 INVx1_ASAP7_75t_R scan_inverter (.A(stage3), .Y(stage3_n));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(clk_core), .D(test_mode), .SE(scan_en), .SI(stage3_n), .QN(data_q));
 BUFx2_ASAP7_75t_R out_buffer (.A(data_q), .Y(scan_out[1]));
 assign data_out = data_q;
endmodule
