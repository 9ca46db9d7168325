// Register file and the core side of the register port. A synchronized request is
// captured, performed in the next cycle, and acknowledged with a level that stays high
// until the request is seen low. Requests wait while the core is not running, so one that
// was in progress across a core reset is performed again once the core runs.
module pau_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        running,
  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [21:0] request_wdata,
  output logic        acknowledge_level,
  output logic [31:0] core_rdata,
  input  logic [1:0]  phase,
  input  logic [31:0] pass_cycles,
  input  logic [3:0]  stray,
  output logic        start,
  output logic        armed,
  output logic [9:0]  n_stream,
  output logic [9:0]  n_stream_next,
  output logic [9:0]  n_home,
  output logic [21:0] cutoff_sq,
  output logic [19:0] lo_x,
  output logic [19:0] lo_y,
  output logic [19:0] lo_z,
  output logic [20:0] hi_x,
  output logic [20:0] hi_y,
  output logic [20:0] hi_z
);

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_N_STREAM    = 16'h0010;
  localparam logic [15:0] ADDR_N_HOME      = 16'h0014;
  localparam logic [15:0] ADDR_CUTOFF_SQ   = 16'h0018;
  localparam logic [15:0] ADDR_LO_X        = 16'h0020;
  localparam logic [15:0] ADDR_LO_Y        = 16'h0024;
  localparam logic [15:0] ADDR_LO_Z        = 16'h0028;
  localparam logic [15:0] ADDR_HI_X        = 16'h0030;
  localparam logic [15:0] ADDR_HI_Y        = 16'h0034;
  localparam logic [15:0] ADDR_HI_Z        = 16'h0038;
  localparam logic [15:0] ADDR_PASS_CYCLES = 16'h0040;
  localparam logic [15:0] ADDR_STRAY       = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h5041_5501;
  localparam logic [20:0] HI_RESET = 21'h10_0000;

  logic        request_seen;
  logic        capture;
  logic        capture_clk;
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_addr;
  logic [21:0] command_wdata;
  logic        write;
  logic        read;
  logic [31:0] read_value;

  logic [3:0]  stray_seen;
  logic [3:0]  stray_flags;
  logic [15:0] stray_count;
  logic [2:0]  stray_new;
  logic [16:0] stray_sum;
  logic [15:0] stray_base;
  logic [3:0]  stray_kept;

  pau_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // request capture
  assign capture = running & request_seen & ~acknowledge_level & ~command_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      command_valid <= capture;
      if (command_valid) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // The request fields are held in clk_reg flops for the whole handshake, so they are
  // sampled here only under the synchronized request.
  pau_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_write <= request_write;
    command_addr <= request_addr;
    command_wdata <= request_wdata;
  end

  assign write = command_valid & command_write;
  assign read = command_valid & ~command_write;

  // control
  assign start = write & (command_addr == ADDR_CONTROL) & command_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (write && command_addr == ADDR_CONTROL && command_wdata[1]) begin
      armed <= 1'b1;
    end
  end

  // step settings
  assign n_stream_next = (write && command_addr == ADDR_N_STREAM) ? command_wdata[9:0] : n_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      n_stream <= '0;
      n_home <= '0;
      cutoff_sq <= '0;
      lo_x <= '0;
      lo_y <= '0;
      lo_z <= '0;
      hi_x <= HI_RESET;
      hi_y <= HI_RESET;
      hi_z <= HI_RESET;
    end else begin
      n_stream <= n_stream_next;
      if (write && command_addr == ADDR_N_HOME) begin
        n_home <= command_wdata[9:0];
      end
      if (write && command_addr == ADDR_CUTOFF_SQ) begin
        cutoff_sq <= command_wdata[21:0];
      end
      if (write && command_addr == ADDR_LO_X) begin
        lo_x <= command_wdata[19:0];
      end
      if (write && command_addr == ADDR_LO_Y) begin
        lo_y <= command_wdata[19:0];
      end
      if (write && command_addr == ADDR_LO_Z) begin
        lo_z <= command_wdata[19:0];
      end
      if (write && command_addr == ADDR_HI_X) begin
        hi_x <= command_wdata[20:0];
      end
      if (write && command_addr == ADDR_HI_Y) begin
        hi_y <= command_wdata[20:0];
      end
      if (write && command_addr == ADDR_HI_Z) begin
        hi_z <= command_wdata[20:0];
      end
    end
  end

  // Stray returns come from the four force ports and are registered here before they are
  // counted. One that is counted in the same cycle as a write to STRAY is kept, after the clear.
  assign stray_kept = (write && command_addr == ADDR_STRAY) ? (stray_flags & ~command_wdata[3:0]) : stray_flags;
  assign stray_base = (write && command_addr == ADDR_STRAY) ? 16'd0 : stray_count;
  assign stray_new = 3'(stray_seen[0]) + 3'(stray_seen[1]) + 3'(stray_seen[2]) + 3'(stray_seen[3]);
  assign stray_sum = 17'(stray_base) + 17'(stray_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_seen <= '0;
      stray_flags <= '0;
      stray_count <= '0;
    end else begin
      stray_seen <= stray;
      stray_flags <= stray_kept | stray_seen;
      stray_count <= stray_sum[16] ? 16'hffff : stray_sum[15:0];
    end
  end

  // read data
  always_comb begin
    case (command_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {29'd0, armed, phase};
      ADDR_N_STREAM:    read_value = {22'd0, n_stream};
      ADDR_N_HOME:      read_value = {22'd0, n_home};
      ADDR_CUTOFF_SQ:   read_value = {10'd0, cutoff_sq};
      ADDR_LO_X:        read_value = {12'd0, lo_x};
      ADDR_LO_Y:        read_value = {12'd0, lo_y};
      ADDR_LO_Z:        read_value = {12'd0, lo_z};
      ADDR_HI_X:        read_value = {11'd0, hi_x};
      ADDR_HI_Y:        read_value = {11'd0, hi_y};
      ADDR_HI_Z:        read_value = {11'd0, hi_z};
      ADDR_PASS_CYCLES: read_value = pass_cycles;
      ADDR_STRAY:       read_value = {stray_count, 12'd0, stray_flags};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      core_rdata <= read_value;
    end
  end

endmodule
