// Drain of the 1,024 accumulator entries in atom order. Home atom h is read from tile
// h mod 4 by a DRAIN beat and comes back as four acc beats, which a three-stage assembler
// turns into one flit. Streamed atom s is read from bank s mod 4. A read is issued only
// while the output buffer has a free slot for it, counting the reads still in flight, so
// drain_ready may stay low for any time. The first streamed read waits until the last home
// flit is in, so the longer home path cannot reorder the flits.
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
  localparam int FIFO_DEPTH = SLOTS - 1;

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
  logic         load;
  logic         from_fifo;
  logic         from_arrival;
  logic         push;
  logic [111:0] head_data;
  logic [$clog2(FIFO_DEPTH+1)-1:0] count;
  logic [111:0] out_data;
  logic [9:0]   out_atom;
  logic [9:0]   load_count;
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

  // output buffer
  assign arrival = home_flit_valid | bank_flit_valid;
  assign arrival_data = home_flit_valid ? home_flit_data : bank_flit_data;
  assign load = ~drain_valid | drain_ready;
  assign from_fifo = load & (count != '0);
  assign from_arrival = load & (count == '0) & arrival;
  assign push = arrival & ~from_arrival;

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
    .pop        (from_fifo),
    .head_data  (head_data),
    .count      (count)
  );

  assign sent = drain_valid & drain_ready;
  assign drain_done = sent & (out_atom == 10'(2 * ATOMS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      sent_seen <= 1'b0;
      load_count <= '0;
    end else begin
      drain_valid <= port_enable & (from_fifo | from_arrival | ~load);
      sent_seen <= sent;
      if (drain_begin) begin
        load_count <= '0;
      end else if (from_fifo || from_arrival) begin
        load_count <= load_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_fifo) begin
      out_data <= head_data;
    end else if (from_arrival) begin
      out_data <= arrival_data;
    end
    if (from_fifo || from_arrival) begin
      out_atom <= load_count;
    end
  end

  assign drain_data = {out_data[111:96], 6'd0, out_atom, out_data[95:0]};

endmodule
