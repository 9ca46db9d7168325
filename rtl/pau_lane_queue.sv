// Queue between a lane and the pair path, a circular buffer of flops. Each entry has its
// own clock gate, so a push loads one entry and the rest hold without a feedback multiplexer.
// Both pointers are one-hot, which keeps the entry enables and the head select free of
// decoders.
module pau_lane_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 46
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;
  logic [COUNT_BITS-1:0]       next_count;
  logic [COUNT_BITS-1:0]       up_flip;
  logic [COUNT_BITS-1:0]       down_flip;

  // storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] entry;

    pau_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_pointer[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_data;
    end

    assign entries[slot] = entry;
  end

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | ({WIDTH{read_pointer[slot]}} & entries[slot]);
    end
  end

  // pointers and count
  // The incremented and decremented counts are formed from the register alone, so the late
  // push and pop only select among them.
  assign up_flip[0] = 1'b1;
  assign down_flip[0] = 1'b1;

  for (genvar position = 1; position < COUNT_BITS; position++) begin : g_flip
    assign up_flip[position] = &count[position-1:0];
    assign down_flip[position] = ~|count[position-1:0];
  end

  always_comb begin
    if (push & ~pop) begin
      next_count = count ^ up_flip;
    end else if (pop & ~push) begin
      next_count = count ^ down_flip;
    end else begin
      next_count = count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= next_count;
    end
  end

  assign full = (count == COUNT_BITS'(DEPTH));

endmodule
