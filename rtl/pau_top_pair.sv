// Pair port of one interface. Pairs from the tile come in over EXTRA_STAGES registers (at
// least one) and fill an output register and a seven-entry FIFO behind it, eight entries in
// all to match the tile's eight credits, so the buffer never overflows. Each pop of the
// output register returns one credit to the tile over the same number of registers.
// pairN_ready arrives late, so every register it affects has its next value prepared from
// registers for both values of ready, and ready only selects between the two.
module pau_top_pair #(
  parameter int EXTRA_STAGES = 1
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
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(FIFO_DEPTH - 1);

  logic [EXTRA_STAGES-1:0] stage_valid;
  logic [45:0]             stage_data [EXTRA_STAGES];
  logic                    in_valid;
  logic [45:0]             in_data;

  logic [45:0]             entry [FIFO_DEPTH];
  logic [45:0]             head_data;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head_step;
  logic [POINTER_BITS-1:0] tail_step;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic                    stored;

  logic                    valid_pop;
  logic [45:0]             data_pop;
  logic [POINTER_BITS-1:0] head_pop;
  logic [POINTER_BITS-1:0] tail_pop;
  logic [COUNT_BITS-1:0]   count_pop;
  logic                    sent_pop;
  logic                    valid_hold;
  logic [45:0]             data_hold;
  logic [POINTER_BITS-1:0] head_hold;
  logic [POINTER_BITS-1:0] tail_hold;
  logic [COUNT_BITS-1:0]   count_hold;

  // route from the tile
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

  // credit route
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

  // Every arriving pair is written at the tail, and the tail only moves when the pair is
  // kept, so the entry clocks never wait for pair_ready.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [45:0] value;

    pau_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && tail == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_data = head_data | ((head == POINTER_BITS'(i)) ? entry[i] : '0);
    end
  end

  // next state for both values of pair_ready
  assign stored = count != '0;
  assign head_step = (head == LAST) ? '0 : head + 1'b1;
  assign tail_step = (tail == LAST) ? '0 : tail + 1'b1;
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_comb begin
    // ready high: the output register loads from the FIFO, else from the route
    valid_pop = port_enable & (stored | in_valid);
    data_pop = stored ? head_data : (in_valid ? in_data : pair_data);
    head_pop = stored ? head_step : head;
    tail_pop = (in_valid & stored) ? tail_step : tail;
    count_pop = (stored & ~in_valid) ? count_down : count;
    sent_pop = pair_valid;

    // ready low: a valid output register holds, and an empty one loads as above
    valid_hold = port_enable & (pair_valid | stored | in_valid);
    data_hold = pair_valid ? pair_data : data_pop;
    head_hold = pair_valid ? head : head_pop;
    tail_hold = (in_valid & (pair_valid | stored)) ? tail_step : tail;
    count_hold = pair_valid ? (in_valid ? count_up : count) : count_pop;

    // The reset is applied to both values rather than after the select, so that pair_ready
    // stays in the last logic level in front of these registers.
    if (rst) begin
      valid_pop = 1'b0;
      head_pop = '0;
      tail_pop = '0;
      count_pop = '0;
      sent_pop = 1'b0;
      valid_hold = 1'b0;
      head_hold = '0;
      tail_hold = '0;
      count_hold = '0;
    end
  end

  // output register, pointers and pop
  always_ff @(posedge clk) begin
    pair_valid <= pair_ready ? valid_pop : valid_hold;
    pair_data <= pair_ready ? data_pop : data_hold;
    head <= pair_ready ? head_pop : head_hold;
    tail <= pair_ready ? tail_pop : tail_hold;
    count <= pair_ready ? count_pop : count_hold;
    sent <= pair_ready & sent_pop;
  end

  // Registered for the drain start, which gathers these flags from the whole block.
  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= ~pair_valid & ~(|stage_valid) & ~stored;
    end
  end

endmodule
