// Register port, clk_reg side. A request is captured with its address and data, which
// then stay unchanged while the core domain sees the request level. The core's acknowledge
// level comes back through a synchronizer, and reg_ack falls only after the core has seen
// the request fall, so the handshake recovers from a reset of either side alone. Only a
// request that is still raised is acknowledged.
module pau_top_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [21:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] core_rdata
);

  logic       acknowledge_seen;
  logic       capture;
  logic       answer;
  logic [9:0] unused_wdata;

  pau_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  assign capture = ~rst & reg_req & ~request_level & ~reg_ack & ~acknowledge_seen;
  assign answer = ~rst & reg_req & request_level & ~reg_ack & acknowledge_seen;

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      // A request that the host withdraws before its acknowledge is abandoned.
      if (capture) begin
        request_level <= 1'b1;
      end else if (!reg_req) begin
        request_level <= 1'b0;
      end
      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!request_level && !acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The request fields have no reset, because the core may still be reading them when
  // this domain is reset in the middle of a request.
  always_ff @(posedge clk) begin
    if (capture) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata[21:0];
    end
  end

  // no register has a field above bit 21
  assign unused_wdata = reg_wdata[31:22];

  always_ff @(posedge clk) begin
    if (answer) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
