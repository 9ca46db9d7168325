// Pair port of one interface. Pairs from the tile fill an output register and a FIFO
// behind it, eight entries in all to match the tile's eight credits, so the buffer never
// overflows. pairN_ready pops the output register without a register in between, and each
// pop returns one credit to the tile. EXTRA_STAGES pipelines the route to and from a tile
// that sits far from its pins.
module pau_top_pair #(
  parameter int EXTRA_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        tile_pair_valid,
  input  logic [45:0] tile_pair_data,
  output logic        tile_pair_credit,
  output logic        pair_valid,
  output logic [45:0] pair_data,
  input  logic        pair_ready,
  output logic        sent,
  output logic        empty
);

  localparam int FIFO_DEPTH = pau_pkg::PAIR_CREDITS - 1;

  logic        in_valid;
  logic [45:0] in_data;
  logic        route_busy;

  logic        load;
  logic        from_fifo;
  logic        from_input;
  logic        push;
  logic [45:0] head_data;
  logic [$clog2(FIFO_DEPTH+1)-1:0] count;

  // route from the tile
  if (EXTRA_STAGES == 0) begin : g_near
    assign in_valid = tile_pair_valid;
    assign in_data = tile_pair_data;
    assign route_busy = 1'b0;
    assign tile_pair_credit = sent;
  end else begin : g_far
    logic [EXTRA_STAGES-1:0] stage_valid;
    logic [45:0]             stage_data [EXTRA_STAGES];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid[0] <= tile_pair_valid;
        for (int i = 1; i < EXTRA_STAGES; i++) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_data[0] <= tile_pair_data;
      for (int i = 1; i < EXTRA_STAGES; i++) begin
        stage_data[i] <= stage_data[i-1];
      end
    end

    assign in_valid = stage_valid[EXTRA_STAGES-1];
    assign in_data = stage_data[EXTRA_STAGES-1];
    assign route_busy = |stage_valid;

    pau_top_pipe #(
      .WIDTH  (1),
      .STAGES (EXTRA_STAGES),
      .RESET  (1'b1)
    ) u_credit_pipe (
      .clk (clk),
      .rst (rst),
      .d   (sent),
      .q   (tile_pair_credit)
    );
  end

  // output register and FIFO
  assign load = ~pair_valid | pair_ready;
  assign from_fifo = load & (count != '0);
  assign from_input = load & (count == '0) & in_valid;
  assign push = in_valid & ~from_input;

  pau_top_fifo #(
    .WIDTH (46),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (in_valid),
    .push       (push),
    .write_data (in_data),
    .pop        (from_fifo),
    .head_data  (head_data),
    .count      (count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      pair_valid <= port_enable & (from_fifo | from_input | ~load);
      sent <= pair_valid & pair_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (from_fifo) begin
      pair_data <= head_data;
    end else if (from_input) begin
      pair_data <= in_data;
    end
  end

  // Registered for the drain start, which gathers these flags from the whole block.
  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= ~pair_valid & ~in_valid & ~route_busy & (count == '0);
    end
  end

endmodule
