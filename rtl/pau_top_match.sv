// Broadcast of the streamed atoms in MATCH. A group of LANES records starts only while
// every tile holds its credit and goes out as consecutive SHADOW beats of two records,
// read from the halo store one beat a cycle. Even records are in halo SRAM A and odd ones
// in B, so a beat that starts on an odd record reads B one address below A and swaps.
module pau_top_match (
  input  logic        clk,
  input  logic        rst,
  input  logic        step_idle,
  input  logic        match_enable,
  input  logic [9:0]  step_n_stream,
  input  logic [3:0]  lane_free_seen,
  output logic        halo_read,
  output logic [7:0]  read_addr_a,
  output logic [7:0]  read_addr_b,
  output logic        shadow_valid,
  output logic        shadow_swap,
  output logic [10:0] shadow_addr,
  output logic        match_done
);

  localparam int LANES = pau_pkg::LANES;

  logic [3:0] credit;
  logic       in_group;
  logic [9:0] next_base;
  logic [9:0] record;
  logic [9:0] group_end;

  logic       groups_left;
  logic       start_group;
  logic [9:0] beat_record;
  logic [9:0] beat_end;
  logic [9:0] new_end;
  logic [9:0] record_after;
  logic       beat_high;
  logic       beat_last;

  assign groups_left = next_base < step_n_stream;
  assign start_group = match_enable & ~in_group & groups_left & (&credit);
  assign halo_read = in_group | start_group;

  // current beat
  assign new_end = (next_base + 10'(LANES) > step_n_stream) ? step_n_stream : next_base + 10'(LANES);
  assign beat_record = in_group ? record : next_base;
  assign beat_end = in_group ? group_end : new_end;
  assign record_after = beat_record + 10'd2;
  assign beat_high = beat_record + 10'd1 < beat_end;
  assign beat_last = record_after >= beat_end;

  // halo addresses, record r in SRAM A or B at r / 2
  assign read_addr_a = 8'((beat_record + 10'd1) >> 1);
  assign read_addr_b = beat_record[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_group <= 1'b0;
      next_base <= '0;
      credit <= 4'hf;
      shadow_valid <= 1'b0;
    end else begin
      if (step_idle) begin
        in_group <= 1'b0;
        next_base <= '0;
      end else if (halo_read) begin
        in_group <= ~beat_last;
        if (beat_last) begin
          next_base <= beat_end;
        end
      end
      if (start_group) begin
        credit <= lane_free_seen;
      end else begin
        credit <= credit | lane_free_seen;
      end
      shadow_valid <= halo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (halo_read) begin
      record <= record_after;
      group_end <= beat_end;
    end
    shadow_swap <= beat_record[0];
    shadow_addr <= {beat_last, beat_high, beat_record[8:0]};
  end

  assign match_done = match_enable & ~in_group & ~groups_left & (&credit);

endmodule
