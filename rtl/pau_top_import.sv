// Import-force accumulator: four banks, bank = streamed index mod 4, each a pau_acc that
// takes one update a cycle from its four interface queues in round-robin order. The pick is
// registered, so an entry is granted in the cycle after it is picked, and the bank and the
// force ports both see the grant from a flop. The banks hold the plain sums of the returns.
// In the drain a bank read is staged out to the strip, and the banks' results are merged,
// negated and staged back to the drain buffer.
module pau_top_import (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0][3:0]       queue_valid,
  input  logic [3:0][3:0][6:0]  queue_entry,
  input  logic [3:0][3:0][95:0] queue_sum,
  input  logic [3:0][3:0][2:0]  queue_count,
  output logic [3:0][3:0]       queue_grant,
  input  logic                  bank_read,
  input  logic [8:0]            bank_read_index,
  output logic                  bank_flit_valid,
  output logic [111:0]          bank_flit_data,
  output logic                  banks_idle
);

  logic [3:0]   bank_busy;
  logic [3:0]   bank_granted;
  logic [3:0]   result_valid;
  logic [111:0] result_data [4];
  logic [111:0] merged_data;

  logic         merged_valid;
  logic [111:0] merged_stage;
  logic         merged_clk;
  logic         flit_clk;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]  request;
    logic [3:0]  waiting;
    logic [3:0]  grant;
    logic [1:0]  last;
    logic [1:0]  chosen;
    logic [6:0]  pick_entry;
    logic        drain_read;
    logic [6:0]  drain_entry;
    logic        update;
    logic [6:0]  update_entry;
    logic [95:0] update_sum;
    logic [2:0]  update_count;
    logic [31:0] rd_fx;
    logic [31:0] rd_fy;
    logic [31:0] rd_fz;
    logic [15:0] rd_count;
    logic [6:0]  entry_of [4];
    logic [95:0] sum_of [4];
    logic [2:0]  count_of [4];

    for (genvar n = 0; n < 4; n++) begin : g_request
      assign request[n] = queue_valid[n][b];
      assign queue_grant[n][b] = grant[n];
      assign entry_of[n] = queue_entry[n][b];
      assign sum_of[n] = queue_sum[n][b];
      assign count_of[n] = queue_count[n][b];
    end

    // Round robin, starting after the last interface picked. An entry granted in this cycle
    // is being taken, so it waits for the next pick.
    assign waiting = request & ~grant;

    always_comb begin
      chosen = last;
      for (int k = 4; k >= 1; k--) begin
        if (waiting[2'(last + 2'(k))]) begin
          chosen = 2'(last + 2'(k));
        end
      end
    end

    assign update = |grant;

    // An entry keeps its atom from its pick to its grant, since only a grant lets a return
    // for another atom in, so the bank takes the atom from the pick register.
    assign update_entry = pick_entry;

    always_comb begin
      update_sum = '0;
      update_count = '0;
      for (int n = 0; n < 4; n++) begin
        update_sum = update_sum | (grant[n] ? sum_of[n] : 96'd0);
        update_count = update_count | (grant[n] ? count_of[n] : 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last <= 2'd3;
        grant <= '0;
      end else begin
        if (|waiting) begin
          last <= chosen;
        end
        grant <= (|waiting) ? (4'b0001 << chosen) : 4'b0000;
      end
    end

    always_ff @(posedge clk) begin
      pick_entry <= entry_of[chosen];
    end

    // drain read request, decoded for this bank
    always_ff @(posedge clk) begin
      if (rst) begin
        drain_read <= 1'b0;
      end else begin
        drain_read <= bank_read & (bank_read_index[1:0] == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      drain_entry <= bank_read_index[8:2];
    end

    pau_acc #(
      .COUNT_IN_BITS (3)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .upd_valid   (update),
      .upd_entry   (update_entry),
      .upd_fx      (update_sum[31:0]),
      .upd_fy      (update_sum[63:32]),
      .upd_fz      (update_sum[95:64]),
      .upd_count   (update_count),
      .drain_valid (drain_read),
      .drain_entry (drain_entry),
      .rd_valid    (result_valid[b]),
      .rd_fx       (rd_fx),
      .rd_fy       (rd_fy),
      .rd_fz       (rd_fz),
      .rd_count    (rd_count),
      .busy        (bank_busy[b])
    );

    assign bank_granted[b] = update;

    assign result_data[b] = {rd_count, rd_fz, rd_fy, rd_fx};
  end

  // registered for the drain start
  always_ff @(posedge clk) begin
    if (rst) begin
      banks_idle <= 1'b1;
    end else begin
      banks_idle <= ~(|bank_busy) & ~(|bank_granted);
    end
  end

  // merge the bank results, one bank at a time
  always_comb begin
    merged_data = '0;
    for (int b = 0; b < 4; b++) begin
      merged_data = merged_data | (result_valid[b] ? result_data[b] : 112'd0);
    end
  end

  pau_clock_gate u_merged_gate (
    .clk       (clk),
    .enable    (|result_valid),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  pau_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (merged_valid),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      bank_flit_valid <= 1'b0;
    end else begin
      merged_valid <= |result_valid;
      bank_flit_valid <= merged_valid;
    end
  end

  always_ff @(posedge merged_clk) begin
    merged_stage <= merged_data;
  end

  always_ff @(posedge flit_clk) begin
    bank_flit_data[111:96] <= merged_stage[111:96];
    bank_flit_data[95:64] <= -merged_stage[95:64];
    bank_flit_data[63:32] <= -merged_stage[63:32];
    bank_flit_data[31:0] <= -merged_stage[31:0];
  end

endmodule
