// Drain of the 1,024 accumulator entries in atom order. Home atom h is read from tile
// h mod 4 by a DRAIN beat and comes back as four acc beats, which a three-stage assembler
// turns into one flit. Streamed atom s is read from bank s mod 4. A read is issued only
// while the output buffer has a free slot for it, counting the reads still in flight, so
// drain_ready may stay low for any time. The first streamed read waits until the last home
// flit is in, so the longer home path cannot reorder the flits. The buffer ends in an output
// register and a skid register, so drain_ready only enables their loads.
module pau_top_drain (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            port_enable,
  input  logic            drain_begin,
  input  logic            drain_active,
  input  logic [3:0]      tile_idle_seen,
  input  logic [3:0]      acc_valid_seen,
  input  logic [3:0][31:0] acc_data_seen,
  input  logic            bank_flit_valid,
  input  logic [111:0]    bank_flit_data,
  output logic [3:0]      drain_tile,
  output logic [6:0]      drain_entry,
  output logic            bank_read,
  output logic [8:0]      bank_read_index,
  output logic            drain_valid,
  input  logic            drain_ready,
  output logic [127:0]    drain_data,
  output logic            drain_done
);

  localparam int ATOMS = pau_pkg::MAX_ATOMS;
  localparam int SLOTS = 8;
  localparam int FIFO_DEPTH = SLOTS - 2;

  logic [10:0]  issue_count;
  logic [3:0]   slots_used;
  logic [3:0]   in_flight;
  logic         slot_free;
  logic         issue_home;
  logic         issue_stream;
  logic         issue;

  logic [3:0][1:0] beat;
  logic [31:0]  word [4];
  logic         first_beat;
  logic         fx_valid;
  logic [31:0]  fx_stage;
  logic         fy_valid;
  logic [63:0]  fy_stage;
  logic         fz_valid;
  logic [95:0]  fz_stage;
  logic         home_flit_valid;
  logic [111:0] home_flit_data;

  logic         arrival;
  logic [111:0] arrival_data;
  logic         fifo_filled;
  logic         push;
  logic         pop;
  logic [111:0] head_data;
  logic [$clog2(FIFO_DEPTH+1)-1:0] count;
  logic         next_valid;
  logic [111:0] next_data;
  logic         advance;
  logic [9:0]   next_atom;
  logic         skid_valid;
  logic         skid_clk;
  logic [111:0] skid_data;
  logic [9:0]   skid_atom;
  logic         load;
  logic         out_clk;
  logic [111:0] out_data;
  logic [9:0]   out_atom;
  logic         out_last;
  logic         sent;
  logic         sent_seen;

  // read issue
  assign slot_free = slots_used != 4'(SLOTS);
  assign issue_home = drain_active & (issue_count[10:9] == 2'b00) & slot_free & tile_idle_seen[issue_count[1:0]];
  assign issue_stream = drain_active & (issue_count[10:9] == 2'b01) & slot_free & ((issue_count[8:0] != 9'd0) | (in_flight == 4'd0));
  assign issue = issue_home | issue_stream;

  assign drain_tile = issue_home ? (4'b0001 << issue_count[1:0]) : 4'b0000;
  assign drain_entry = issue_count[8:2];
  assign bank_read = issue_stream;
  assign bank_read_index = issue_count[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count <= '0;
      slots_used <= '0;
      in_flight <= '0;
    end else begin
      if (drain_begin) begin
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 11'd1;
      end
      slots_used <= slots_used + 4'(issue) - 4'(sent_seen);
      in_flight <= in_flight + 4'(issue) - 4'(arrival);
    end
  end

  // Each tile's acc beats are numbered as they arrive. Two tiles never send the same beat
  // number in one cycle, because their DRAIN beats left on different cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (acc_valid_seen[t]) begin
          beat[t] <= beat[t] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    first_beat = 1'b0;
    for (int t = 0; t < 4; t++) begin
      first_beat = first_beat | (acc_valid_seen[t] & (beat[t] == 2'd0));
    end
    for (int j = 0; j < 4; j++) begin
      word[j] = '0;
      for (int t = 0; t < 4; t++) begin
        if (acc_valid_seen[t] && beat[t] == 2'(j)) begin
          word[j] = word[j] | acc_data_seen[t];
        end
      end
    end
  end

  // assembler
  always_ff @(posedge clk) begin
    if (rst) begin
      fx_valid <= 1'b0;
      fy_valid <= 1'b0;
      fz_valid <= 1'b0;
    end else begin
      fx_valid <= first_beat;
      fy_valid <= fx_valid;
      fz_valid <= fy_valid;
    end
  end

  always_ff @(posedge clk) begin
    fx_stage <= word[0];
    fy_stage <= {word[1], fx_stage};
    fz_stage <= {word[2], fy_stage};
  end

  assign home_flit_valid = fz_valid;
  assign home_flit_data = {word[3][15:0], fz_stage};

  // FIFO, bypassed while it is empty and the skid register is free
  assign arrival = home_flit_valid | bank_flit_valid;
  assign arrival_data = home_flit_valid ? home_flit_data : bank_flit_data;
  assign fifo_filled = count != '0;
  assign pop = fifo_filled & ~skid_valid;
  assign push = arrival & (fifo_filled | skid_valid);

  pau_top_fifo #(
    .WIDTH (112),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (arrival),
    .push       (push),
    .write_data (arrival_data),
    .pop        (pop),
    .head_data  (head_data),
    .count      (count)
  );

  // The flit that leaves the FIFO in this cycle goes to the output register or, while that is
  // full and not sent, to the skid register. The skid register is written whenever a flit
  // leaves and kept only in the second case, so its gate does not wait for drain_ready.
  assign next_valid = fifo_filled | arrival;
  assign next_data = fifo_filled ? head_data : arrival_data;
  assign advance = next_valid & ~skid_valid;

  pau_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= next_data;
    skid_atom <= next_atom;
  end

  // output register
  assign sent = drain_valid & drain_ready;
  assign load = ~drain_valid | drain_ready;
  assign drain_done = sent & out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_atom <= '0;
      skid_valid <= 1'b0;
      drain_valid <= 1'b0;
      sent_seen <= 1'b0;
    end else begin
      if (drain_begin) begin
        next_atom <= '0;
      end else if (advance) begin
        next_atom <= next_atom + 10'd1;
      end
      if (skid_valid) begin
        skid_valid <= ~load;
      end else begin
        skid_valid <= advance & ~load;
      end
      drain_valid <= port_enable & (skid_valid | advance | ~load);
      sent_seen <= sent;
    end
  end

  // This is the one gate whose enable depends on a ready input. drain_ready reaches a single
  // enable pin here instead of the select of every output bit, which its input budget
  // cannot afford.
  pau_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load & (skid_valid | advance)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_atom <= skid_atom;
      out_last <= skid_atom == 10'(2 * ATOMS - 1);
    end else begin
      out_data <= next_data;
      out_atom <= next_atom;
      out_last <= next_atom == 10'(2 * ATOMS - 1);
    end
  end

  assign drain_data = {out_data[111:96], 6'd0, out_atom, out_data[95:0]};

endmodule
