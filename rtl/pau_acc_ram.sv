// Accumulator half, 128 x 64 register file with one read and one write port
module pau_acc_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
