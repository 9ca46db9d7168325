// Halo store: streamed records in two 256 x 64 SRAMs, even records in A, odd ones in B
module pau_top_halo (
  input  logic         clk,
  input  logic         write,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_addr_a,
  input  logic [7:0]   read_addr_b,
  input  logic         shadow_swap,
  output logic [127:0] shadow_data
);

  logic [63:0] read_data_a;
  logic [63:0] read_data_b;

  // LOAD writes and MATCH reads never share a cycle
  pau_halo_ram u_halo_a (
    .clk   (clk),
    .enable (write | read),
    .write (write),
    .addr  (write ? write_index : read_addr_a),
    .wdata (write_data[63:0]),
    .rdata (read_data_a)
  );

  pau_halo_ram u_halo_b (
    .clk   (clk),
    .enable (write | read),
    .write (write),
    .addr  (write ? write_index : read_addr_b),
    .wdata (write_data[127:64]),
    .rdata (read_data_b)
  );

  assign shadow_data = shadow_swap ? {read_data_a, read_data_b} : {read_data_b, read_data_a};

endmodule
