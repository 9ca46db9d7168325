// Force return port of one interface. An accepted return is checked against the count of
// outstanding pairs, forwarded to the tile, and written negated into one of four queue
// entries, one per import bank. A queue entry adds a return for the same streamed atom into
// itself, and when its bank takes it in the same cycle the new return replaces it, so a
// burst for one atom never blocks. A three-entry intake FIFO holds the returns that are
// still in flight when the registered ready falls.
module pau_top_force #(
  parameter int EXTRA_STAGES = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             armed,
  input  logic             force_valid,
  input  logic [111:0]     force_data,
  output logic             force_ready,
  input  logic             pair_sent,
  output logic             tile_force_valid,
  output logic [111:0]     tile_force_data,
  output logic [3:0]       queue_valid,
  output logic [3:0][6:0]  queue_entry,
  output logic [3:0][95:0] queue_sum,
  output logic [3:0][2:0]  queue_count,
  input  logic [3:0]       queue_grant,
  output logic             stray,
  output logic             returned,
  output logic             empty,
  output logic             outstanding_zero
);

  localparam int INTAKE_DEPTH = 3;

  logic         transfer;
  logic         in_valid;
  logic [111:0] in_data;
  logic         accept;
  logic [16:0]  outstanding;
  logic         route_busy;

  logic [104:0] head_data;
  logic [1:0]   intake_count;
  logic [2:0]   intake_next;
  logic         head_valid;
  logic [6:0]   head_entry;
  logic [1:0]   head_bank;
  logic [95:0]  head_force;
  logic         target_valid;
  logic         target_grant;
  logic [6:0]   target_entry;
  logic [95:0]  target_sum;
  logic [2:0]   target_count;
  logic         combine;
  logic         take;
  logic         take_early;
  logic [95:0]  base_sum;
  logic [95:0]  new_sum;
  logic [2:0]   new_count;
  logic [3:0]   queue_write;

  // input register
  assign transfer = force_valid & force_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= force_data;
  end

  // outstanding pairs and stray returns
  assign outstanding_zero = outstanding == '0;
  assign accept = in_valid & armed & ~outstanding_zero;
  assign returned = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      stray <= 1'b0;
    end else begin
      outstanding <= outstanding + 17'(pair_sent) - 17'(accept);
      stray <= in_valid & ~accept;
    end
  end

  // forward to the tile
  if (EXTRA_STAGES == 0) begin : g_near
    assign tile_force_valid = accept;
    assign tile_force_data = in_data;
    assign route_busy = 1'b0;
  end else begin : g_far
    logic [EXTRA_STAGES-1:0] stage_valid;
    logic [111:0]            stage_data [EXTRA_STAGES];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid[0] <= accept;
        for (int i = 1; i < EXTRA_STAGES; i++) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_data[0] <= in_data;
      for (int i = 1; i < EXTRA_STAGES; i++) begin
        stage_data[i] <= stage_data[i-1];
      end
    end

    assign tile_force_valid = stage_valid[EXTRA_STAGES-1];
    assign tile_force_data = stage_data[EXTRA_STAGES-1];
    assign route_busy = |stage_valid;
  end

  // intake FIFO: {entry, bank, fz, fy, fx}
  pau_top_fifo #(
    .WIDTH (105),
    .DEPTH (INTAKE_DEPTH)
  ) u_intake (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (accept),
    .push       (accept),
    .write_data ({in_data[111:103], in_data[95:0]}),
    .pop        (take),
    .head_data  (head_data),
    .count      (intake_count)
  );

  assign head_valid = intake_count != 2'd0;
  assign head_entry = head_data[104:98];
  assign head_bank = head_data[97:96];
  assign head_force = head_data[95:0];

  // combine with the bank's queue entry
  always_comb begin
    target_valid = 1'b0;
    target_grant = 1'b0;
    target_entry = '0;
    target_sum = '0;
    target_count = '0;
    for (int b = 0; b < 4; b++) begin
      if (head_bank == 2'(b)) begin
        target_valid = target_valid | queue_valid[b];
        target_grant = target_grant | queue_grant[b];
        target_entry = target_entry | queue_entry[b];
        target_sum = target_sum | queue_sum[b];
        target_count = target_count | queue_count[b];
      end
    end
  end

  assign combine = target_valid & ~target_grant & (target_entry == head_entry);
  assign take = head_valid & (~target_valid | target_grant | combine);
  assign base_sum = combine ? target_sum : 96'd0;
  assign new_count = (combine ? target_count : 3'd0) + 3'd1;

  // the queues hold negated sums
  for (genvar k = 0; k < 3; k++) begin : g_component
    assign new_sum[32*k +: 32] = base_sum[32*k +: 32] - head_force[32*k +: 32];
  end

  // queue entries
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_write | (queue_valid & ~queue_grant);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic        queue_clk;
    logic [6:0]  entry;
    logic [95:0] sum;
    logic [2:0]  count;

    assign queue_write[b] = take & (head_bank == 2'(b));

    pau_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (queue_write[b]),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry <= head_entry;
      sum <= new_sum;
      count <= new_count;
    end

    assign queue_entry[b] = entry;
    assign queue_sum[b] = sum;
    assign queue_count[b] = count;
  end

  // Ready stays high while the intake FIFO can take the return in the input register and
  // one more transfer. The count leaves out a head that waits for its bank's grant, which
  // keeps the round-robin logic off the path to the ready flop at the pins.
  assign take_early = head_valid & (~target_valid | (target_entry == head_entry));
  assign intake_next = 3'(intake_count) + 3'(accept) - 3'(take_early);

  always_ff @(posedge clk) begin
    if (rst) begin
      force_ready <= 1'b0;
    end else begin
      force_ready <= port_enable & (intake_next + 3'(transfer) <= 3'(INTAKE_DEPTH - 1));
    end
  end

  assign empty = ~in_valid & ~route_busy & (intake_count == 2'd0) & ~(|queue_valid);

endmodule
