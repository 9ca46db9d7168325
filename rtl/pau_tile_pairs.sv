// Pair path of the match tile: the lane queues, the pair queue and the credited pair output.
// Each cycle the two fullest lane queues give up a pair each, one straight to the output
// register and one into the pair queue, so that the pair queue takes the backlog of a dense
// stretch. The pair queue empties through the output while the lane queues are empty, and the
// sweep stalls while any lane queue is full.
module pau_tile_pairs (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [pau_pkg::LANES-1:0]            push,
  input  logic [pau_pkg::LANES-1:0][45:0]      push_pair,
  input  logic                                 credit,
  output logic                                 stall,
  output logic                                 pair_valid,
  output logic [45:0]                          pair_data,
  output logic                                 busy
);

  localparam int LANES = pau_pkg::LANES;
  localparam int QUEUE_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [LANES-1:0]                 pop;
  logic [LANES-1:0][45:0]           head;
  logic [LANES-1:0][COUNT_BITS-1:0] count;
  logic [LANES-1:0]                 occupied;
  logic [LANES-1:0]                 remaining;
  logic [LANES-1:0]                 full;
  logic [LANES-1:0]                 first_next;
  logic [LANES-1:0]                 second_next;
  logic                             waiting;
  logic [LANES-1:0]                 first;
  logic [LANES-1:0]                 second;
  logic [LANES-1:0]                 write_select;

  logic        room;
  logic        can_send;
  logic        send_held;
  logic        send_direct;
  logic        send;
  logic        write;
  logic [45:0] write_pair;
  logic [45:0] direct_pair;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  queued;
  logic [5:0]  queued_up;
  logic [5:0]  queued_down;
  logic        read;
  logic        held;
  logic [45:0] read_pair;
  logic [3:0]  credits;
  logic [3:0]  next_credits;
  logic        credit_left;
  logic        output_clk;

  // lane queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    pau_lane_queue #(
      .DEPTH (QUEUE_DEPTH),
      .WIDTH (46)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (push[lane]),
      .push_data  (push_pair[lane]),
      .pop        (pop[lane]),
      .head       (head[lane]),
      .count      (count[lane]),
      .full       (full[lane])
    );

    assign occupied[lane] = (count[lane] != '0);
    assign remaining[lane] = occupied[lane] & ~(pop[lane] & (count[lane] == COUNT_BITS'(1)));
  end

  // Rank the lane queues by their fill after this cycle's pops, the lower lane first on a tie.
  // A lane is first when it is ahead of every other lane and second when exactly one other
  // lane is ahead of it. The ranking is registered and leaves out this cycle's pushes, which
  // keeps the cutoff compares off this path, so a lane that has just received its first pair
  // is ranked one cycle later. The count differences come straight from the registers and
  // the pops only select among the outcomes, because a pop changes a difference by one.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic none_ahead;
      logic one_ahead;
      logic other_ahead;
      logic signed [COUNT_BITS:0] difference;
      none_ahead = 1'b1;
      one_ahead = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          difference = $signed({1'b0, count[other]}) - $signed({1'b0, count[lane]});
          case ({pop[other], pop[lane]})
            2'b10: other_ahead = (other < lane) ? (difference > 0) : (difference > 1);
            2'b01: other_ahead = (other < lane) ? (difference > -2) : (difference > -1);
            default: other_ahead = (other < lane) ? (difference > -1) : (difference > 0);
          endcase
          one_ahead = (one_ahead & ~other_ahead) | (none_ahead & other_ahead);
          none_ahead = none_ahead & ~other_ahead;
        end
      end
      first_next[lane] = remaining[lane] & none_ahead;
      second_next[lane] = remaining[lane] & one_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
      second <= '0;
    end else begin
      first <= first_next;
      second <= second_next;
    end
  end

  assign waiting = |first;

  // The output takes a pair waiting at the pair queue's read port first, otherwise the fullest
  // lane's pair directly. The pair queue takes the next lane's pair in the same cycle, so the
  // lane queues empty at two pairs a cycle and the pair queue holds the backlog.
  assign can_send = credit_left | credit;
  assign send_held = held & can_send;
  assign send_direct = ~held & can_send & waiting;
  assign send = send_held | send_direct;

  assign room = ~queued[5];
  assign write_select = send_direct ? second : first;
  assign write = (|write_select) & room;
  assign pop = (first & {LANES{send_direct}}) | (write_select & {LANES{room}});

  always_comb begin
    direct_pair = '0;
    write_pair = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      direct_pair = direct_pair | ({46{first[lane]}} & head[lane]);
      write_pair = write_pair | ({46{write_select[lane]}} & head[lane]);
    end
  end

  assign stall = |full;

  // pair queue
  pau_pair_ram u_pair_ram (
    .clk          (clk),
    .read_enable  (read),
    .read_addr    (read_pointer),
    .read_data    (read_pair),
    .write_enable (write),
    .write_addr   (write_pointer),
    .write_data   (write_pair)
  );

  // The pair queue is read only while every lane queue is empty, and only while its read port
  // is free or being emptied. A read never meets the write to the same address, because the
  // queue is then neither empty nor full.
  assign read = (queued != 6'd0) & (~held | send_held) & ~waiting;
  assign next_credits = credits - 4'(send) + 4'(credit);
  assign queued_up = queued + 6'd1;
  assign queued_down = queued - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      held <= 1'b0;
      credits <= 4'(pau_pkg::PAIR_CREDITS);
      credit_left <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (write & ~read) begin
        queued <= queued_up;
      end else if (read & ~write) begin
        queued <= queued_down;
      end
      held <= read | (held & ~send_held);
      credits <= next_credits;
      credit_left <= (next_credits != 4'd0);
    end
  end

  // pair output
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= send;
    end
  end

  pau_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pair_data <= held ? read_pair : direct_pair;
  end

  assign busy = (|occupied) | (queued != 6'd0) | held | pair_valid;

endmodule
