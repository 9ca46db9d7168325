// Step control: the phase, the step's copy of the settings, the position port's ready,
// the CONFIG beats at step start, the pass counter and the drain start condition. The
// settings copy follows the registers on every IDLE cycle and freezes at the step start,
// so it holds the values of the start cycle and a write in that cycle counts for the next
// step. The drain starts once the pass has ended and the block has been quiet for 32 cycles.
module pau_top_step (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         armed,
  input  logic         start_write,
  input  logic [9:0]   n_stream,
  input  logic [9:0]   n_stream_next,
  input  logic [9:0]   n_home,
  input  logic [21:0]  cutoff_sq,
  input  logic [19:0]  lo_x,
  input  logic [19:0]  lo_y,
  input  logic [19:0]  lo_z,
  input  logic [20:0]  hi_x,
  input  logic [20:0]  hi_y,
  input  logic [20:0]  hi_z,
  input  logic         pos_valid,
  output logic         pos_ready,
  output logic         pos_accept,
  output logic [7:0]   flit_index,
  output logic [9:0]   step_n_stream,
  output logic [9:0]   step_n_home,
  output logic [21:0]  step_cutoff_sq,
  output logic [122:0] step_bounds,
  output logic [1:0]   phase,
  output logic         config_valid,
  output logic         config_word,
  output logic         match_enable,
  output logic         drain_begin,
  input  logic         load_busy,
  input  logic         match_done,
  input  logic         sweep_seen,
  input  logic         drain_clear,
  input  logic         transfer_seen,
  input  logic         drain_done,
  output logic [31:0]  pass_cycles
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_LOAD  = 2'd1;
  localparam logic [1:0] PHASE_MATCH = 2'd2;
  localparam logic [1:0] PHASE_DRAIN = 2'd3;

  localparam logic [9:0] ATOMS = 10'(pau_pkg::MAX_ATOMS);
  localparam int QUIET_CYCLES = 32;

  logic        idle;
  logic        step_start;
  logic [1:0]  phase_next;
  logic [1:0]  phase_stay;
  logic [1:0]  phase_take;
  logic        ready_stay;
  logic        ready_take;
  logic [9:0]  n_stream_limited;
  logic [9:0]  n_home_limited;
  logic [8:0]  flits_needed;
  logic [8:0]  step_flits;
  logic [8:0]  flit_count;
  logic        last_flit;
  logic        copy_clk;
  logic [1:0]  config_step;

  logic        pass_started;
  logic        pass_ended;
  logic [31:0] pass_elapsed;
  logic [31:0] pass_length;
  logic [31:0] elapsed_next;

  logic [5:0]  quiet_count;
  logic        transfer_recent;
  logic        clear_seen;
  logic        drain_allowed;

  // step start
  assign idle = phase == PHASE_IDLE;
  assign pos_accept = pos_valid & pos_ready;
  assign step_start = idle & (pos_accept | (start_write & armed));

  // limits of the copied counts
  assign n_stream_limited = (n_stream > ATOMS) ? ATOMS : n_stream;
  assign n_home_limited = (n_home > n_stream_limited) ? n_stream_limited : n_home;
  assign flits_needed = 9'((11'(n_stream_limited) + 11'd1) >> 1);

  // settings copy
  pau_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (idle),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    step_n_stream <= n_stream_limited;
    step_n_home <= n_home_limited;
    step_flits <= flits_needed;
    step_cutoff_sq <= cutoff_sq;
    step_bounds <= {hi_z, hi_y, hi_x, lo_z, lo_y, lo_x};
  end

  // Flit count. The count is cleared on every IDLE cycle, so a flit only picks the increment.
  assign flit_index = idle ? 8'd0 : flit_count[7:0];
  assign last_flit = idle ? (flits_needed == 9'd1) : (flit_count + 9'd1 == step_flits);

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_count <= '0;
    end else if (idle) begin
      flit_count <= 9'(pos_accept);
    end else if (pos_accept) begin
      flit_count <= flit_count + 9'd1;
    end
  end

  // Phase, worked out for a cycle without and with a position flit, so pos_valid only picks
  // one of the two results.
  function automatic logic [1:0] phase_after(input logic flit);
    logic [1:0] after;
    after = phase;
    case (phase)
      PHASE_IDLE: begin
        if (flit || (start_write && armed)) begin
          if (flits_needed == 9'd0 || (flit && last_flit)) begin
            after = PHASE_MATCH;
          end else begin
            after = PHASE_LOAD;
          end
        end
      end
      PHASE_LOAD: begin
        if (flit && last_flit) begin
          after = PHASE_MATCH;
        end
      end
      PHASE_MATCH: begin
        if (drain_allowed) begin
          after = PHASE_DRAIN;
        end
      end
      default: begin
        if (drain_done) begin
          after = PHASE_IDLE;
        end
      end
    endcase
    return after;
  endfunction

  // The function reads the step state as well as its argument, so it sits in an always_comb,
  // which wakes on every signal that the function reads; a continuous assignment would not.
  always_comb begin
    phase_stay = phase_after(1'b0);
    phase_take = phase_after(1'b1);
  end
  assign phase_next = pos_accept ? phase_take : phase_stay;
  assign ready_stay = (phase_stay == PHASE_LOAD) | ((phase_stay == PHASE_IDLE) & (n_stream_next != 10'd0));
  assign ready_take = (phase_take == PHASE_LOAD) | ((phase_take == PHASE_IDLE) & (n_stream_next != 10'd0));

  assign drain_begin = (phase == PHASE_MATCH) & drain_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      pos_ready <= 1'b0;
    end else begin
      phase <= phase_next;
      pos_ready <= port_enable & armed & (pos_accept ? ready_take : ready_stay);
    end
  end

  // CONFIG words one and two cycles after the start
  assign config_valid = config_step != 2'd0;
  assign config_word = config_step[1];
  assign match_enable = (phase == PHASE_MATCH) & ~load_busy & ~config_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_step <= 2'd0;
    end else if (step_start) begin
      config_step <= 2'b01;
    end else begin
      config_step <= {config_step[0], 1'b0};
    end
  end

  // Pass counter. The length is the elapsed count at the last cycle that saw a sweep, so
  // the cycles after the last sweep are not counted. The count is cleared in IDLE, because
  // no sweep is seen before the CONFIG beats of the step have left.
  assign elapsed_next = pass_elapsed + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_started <= 1'b0;
      pass_ended <= 1'b0;
      pass_elapsed <= '0;
      pass_length <= '0;
      pass_cycles <= '0;
    end else if (idle) begin
      pass_started <= 1'b0;
      pass_ended <= 1'b0;
      pass_elapsed <= '0;
      pass_length <= '0;
    end else if (phase == PHASE_MATCH && !pass_ended) begin
      if (sweep_seen || pass_started) begin
        pass_elapsed <= elapsed_next;
      end
      if (sweep_seen) begin
        pass_started <= 1'b1;
        pass_length <= elapsed_next;
      end
      if (match_done && !sweep_seen) begin
        pass_ended <= 1'b1;
        pass_cycles <= pass_length;
      end
    end
  end

  // Quiet wait before the drain. The empty flags and the transfers come from all over the
  // block, so both are registered first. In the cycle where a transfer is not counted yet,
  // the flags still show the pair that it needs, outstanding or in its buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
      transfer_recent <= 1'b0;
      clear_seen <= 1'b0;
      drain_allowed <= 1'b0;
    end else begin
      if (transfer_recent) begin
        quiet_count <= '0;
      end else if (quiet_count != 6'(QUIET_CYCLES)) begin
        quiet_count <= quiet_count + 6'd1;
      end
      transfer_recent <= transfer_seen;
      clear_seen <= drain_clear;
      drain_allowed <= (phase == PHASE_MATCH) & pass_ended & clear_seen & (quiet_count == 6'(QUIET_CYCLES)) & ~transfer_recent;
    end
  end

endmodule
