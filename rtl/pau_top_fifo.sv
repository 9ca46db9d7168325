// Small FIFO with clock-gated entries. A write stores write_data at the tail without
// keeping it, and push keeps it, so the entry write does not wait for a late push decision.
module pau_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pau_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && tail == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // Push and pop can come late from a ready input, so they only select a precomputed count.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count_up;
      end else if (pop && !push) begin
        count <= count_down;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ((head == POINTER_BITS'(i)) ? entry[i] : '0);
    end
  end

endmodule
