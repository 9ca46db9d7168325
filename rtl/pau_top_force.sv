// Force return port of one interface. An accepted return is checked against the count of
// outstanding pairs, forwarded to the tile, and written into one of four queue entries, one
// per import bank. A queue entry adds a return for the same streamed atom into
// itself, and when its bank takes it in the same cycle the new return replaces it, so a
// burst for one atom never blocks. The intake holds the returns that are still in flight
// when the registered ready falls, in a head register and a two-entry FIFO behind it. The
// queue entry that the head combines with is copied into a target register as the head
// loads, so the add only sees local registers.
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
  output logic             idle
);

  localparam int INTAKE_DEPTH = 3;
  localparam int FIFO_DEPTH = INTAKE_DEPTH - 1;

  logic         transfer;
  logic         in_valid;
  logic [111:0] in_data;
  logic         armed_seen;
  logic         accept;
  logic [16:0]  outstanding;
  logic         outstanding_zero;
  logic         route_busy;

  logic [104:0] fifo_data;
  logic [1:0]   fifo_count;
  logic         fifo_filled;
  logic         fifo_push;
  logic         fifo_pop;
  logic [104:0] head_next;
  logic [3:0]   next_bank;
  logic [6:0]   next_entry;
  logic         head_load;
  logic         head_clk;
  logic         head_valid;
  logic [6:0]   head_entry;
  logic [3:0]   head_bank;
  logic [1:0]   head_bank_number;
  logic [95:0]  head_force;
  logic [2:0]   intake_next;

  logic [3:0]   queue_valid_next;
  logic         forward;
  logic         select_valid;
  logic         select_same;
  logic [3:0]   same_entry;
  logic [95:0]  select_sum;
  logic [2:0]   select_count;
  logic         target_valid;
  logic         target_same;
  logic [95:0]  target_sum;
  logic [2:0]   target_count;
  logic         target_grant;
  logic         combine;
  logic         take;
  logic         take_early;
  logic [95:0]  added_sum;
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

  // Outstanding pairs and stray returns. ARM is used one cycle late here, which no return
  // can notice, since a return needs a pair sent in a step that ARM had to start.
  assign outstanding_zero = outstanding == '0;
  assign accept = in_valid & armed_seen & ~outstanding_zero;
  assign returned = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_seen <= 1'b0;
      outstanding <= '0;
      stray <= 1'b0;
    end else begin
      armed_seen <= armed;
      if (pair_sent && !accept) begin
        outstanding <= outstanding + 17'd1;
      end else if (accept && !pair_sent) begin
        outstanding <= outstanding - 17'd1;
      end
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

  // intake FIFO behind the head register: {entry, bank, fz, fy, fx}
  assign fifo_filled = fifo_count != 2'd0;
  assign head_load = ~head_valid | take;
  assign fifo_pop = head_load & fifo_filled;
  assign fifo_push = accept & ~(head_load & ~fifo_filled);

  pau_top_fifo #(
    .WIDTH (105),
    .DEPTH (FIFO_DEPTH)
  ) u_intake (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (accept),
    .push       (fifo_push),
    .write_data ({in_data[111:103], in_data[95:0]}),
    .pop        (fifo_pop),
    .head_data  (fifo_data),
    .count      (fifo_count)
  );

  // head register, with the bank decoded
  assign head_next = fifo_filled ? fifo_data : {in_data[111:103], in_data[95:0]};

  pau_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load & (fifo_filled | accept)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_load | fifo_filled | accept;
    end
  end

  always_ff @(posedge head_clk) begin
    head_entry <= next_entry;
    head_bank <= next_bank;
    head_force <= head_next[95:0];
  end

  // Target register: the queue entry of the loading return's bank as it stands after this
  // edge. The only writer of that entry in this cycle is the head itself, whose result is
  // forwarded. A grant in this cycle empties the entry, and one in the head's cycle is taken
  // live below. The forward compares bank numbers and the atom is compared in every entry,
  // so neither waits for the decoded bank, which drives the 106-bit select.
  assign next_bank = 4'b0001 << head_next[97:96];
  assign next_entry = head_next[104:98];
  assign head_bank_number = {head_bank[3] | head_bank[2], head_bank[3] | head_bank[1]};
  assign queue_valid_next = queue_write | (queue_valid & ~queue_grant);
  assign forward = take & (head_next[97:96] == head_bank_number);

  always_comb begin
    select_valid = 1'b0;
    select_same = 1'b0;
    select_sum = '0;
    select_count = '0;
    for (int b = 0; b < 4; b++) begin
      same_entry[b] = queue_entry[b] == next_entry;
      select_valid = select_valid | (next_bank[b] & queue_valid_next[b]);
      select_same = select_same | (next_bank[b] & same_entry[b]);
      select_sum = select_sum | ({96{next_bank[b]}} & queue_sum[b]);
      select_count = select_count | ({3{next_bank[b]}} & queue_count[b]);
    end
  end

  always_ff @(posedge head_clk) begin
    target_valid <= select_valid;
    if (forward) begin
      target_same <= head_entry == next_entry;
      target_sum <= new_sum;
      target_count <= new_count;
    end else begin
      target_same <= select_same;
      target_sum <= select_sum;
      target_count <= select_count;
    end
  end

  // combine with the bank's queue entry
  assign target_grant = |(head_bank & queue_grant);
  assign combine = target_valid & ~target_grant & target_same;
  assign take = head_valid & (~target_valid | target_grant | target_same);
  assign new_count = (combine ? target_count : 3'd0) + 3'd1;

  // The queues and the import banks hold plain sums, which the drain negates. The sum is
  // formed before the combine decision, which only selects it at the end.
  for (genvar k = 0; k < 3; k++) begin : g_component
    assign added_sum[32*k +: 32] = target_sum[32*k +: 32] + head_force[32*k +: 32];
  end

  assign new_sum = combine ? added_sum : head_force;

  // queue entries
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic        queue_clk;
    logic [6:0]  entry;
    logic [95:0] sum;
    logic [2:0]  count;

    assign queue_write[b] = take & head_bank[b];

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

  // Ready stays high while the intake can take the return in the input register and one
  // more transfer. The occupancy leaves out a head that waits for its bank's grant, and the
  // transfer on the pins only picks between two precomputed limits.
  assign take_early = head_valid & (~target_valid | target_same);
  assign intake_next = 3'(head_valid) + 3'(fifo_count) + 3'(accept) - 3'(take_early);

  always_ff @(posedge clk) begin
    if (rst) begin
      force_ready <= 1'b0;
    end else if (transfer) begin
      force_ready <= port_enable & (intake_next <= 3'(INTAKE_DEPTH - 2));
    end else begin
      force_ready <= port_enable & (intake_next <= 3'(INTAKE_DEPTH - 1));
    end
  end

  // Registered for the drain start, which gathers these flags from the whole block.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= ~in_valid & ~route_busy & ~head_valid & ~fifo_filled & ~(|queue_valid) & outstanding_zero;
    end
  end

endmodule
