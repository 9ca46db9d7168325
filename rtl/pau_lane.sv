// One match lane: a shadow register, the lane register swept against the home store, and the
// pair test. S1 forms the reduced distances and the halved doubled midpoints from the lane
// register and the home register, S2 forms the partial products of the squares and checks
// ownership, S3 sums the partial products, and the compare with the cutoff in the next cycle
// decides the push into the lane queue. Every stage holds while advance is low.
module pau_lane (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    tile_id,
  input  logic                          shadow_load,
  input  logic                          shadow_clear,
  input  logic                          shadow_valid_in,
  input  logic [63:0]                   shadow_record,
  input  logic [8:0]                    shadow_index,
  input  logic                          swap,
  input  logic [59:0]                   lo,
  input  logic [62:0]                   hi,
  input  logic [pau_pkg::DIST_BITS-1:0] cutoff,
  input  logic [9:0]                    n_home,
  input  logic                          advance,
  input  logic                          home_valid,
  input  logic [6:0]                    home_entry,
  input  logic [59:0]                   home_position,
  input  logic [6:0]                    pair_home_entry,
  input  logic [3:0]                    pair_home_type,
  output logic                          push,
  output logic [45:0]                   pair
);

  localparam int SHIFT = pau_pkg::REDUCE_SHIFT;
  localparam int SATURATE = SHIFT + 10;

  // shadow and lane registers: {index, record}
  logic        shadow_valid;
  logic [72:0] shadow_data;
  logic        lane_valid;
  logic [72:0] lane_data;
  logic        shadow_clk;
  logic        lane_clk;

  // S1
  logic [8:0]  stream_index;
  logic [8:0]  home_index;
  logic        stream_is_home;
  logic        keep;
  logic [9:0]  reduced [3];
  logic [19:0] half [3];
  logic        s1_load;
  logic        s1_valid;
  logic [9:0]  s1_reduced [3];
  logic [19:0] s1_half [3];
  logic [12:0] s1_stream;
  logic        s1_clk;

  // S2
  logic [2:0]  owned_axis;
  logic [19:0] outer [3];
  logic [9:0]  mixed [3];
  logic        s2_valid;
  logic [19:0] s2_outer [3];
  logic [9:0]  s2_mixed [3];
  logic [12:0] s2_stream;
  logic        s2_clk;

  // S3
  logic [21:0] term [6];
  logic [21:0] sum_a;
  logic [21:0] carry_a;
  logic [21:0] sum_b;
  logic [21:0] carry_b;
  logic [21:0] sum_c;
  logic [21:0] carry_c;
  logic [21:0] sum_d;
  logic [21:0] carry_d;
  logic        s3_valid;
  logic [21:0] s3_distance;
  logic [12:0] s3_stream;
  logic        s3_clk;

  function automatic logic [21:0] majority(input logic [21:0] a, input logic [21:0] b,
                                           input logic [21:0] c);
    return (a & b) | (c & (a | b));
  endfunction

  // shadow register
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= 1'b0;
    end else if (shadow_load) begin
      shadow_valid <= shadow_valid_in;
    end else if (shadow_clear) begin
      shadow_valid <= 1'b0;
    end
  end

  pau_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_data <= {shadow_index, shadow_record};
  end

  // lane register
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else if (swap) begin
      lane_valid <= shadow_valid;
    end
  end

  pau_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= shadow_data;
  end

  // S1: keep rule
  assign stream_index = lane_data[72:64];
  assign home_index = {home_entry, tile_id};
  assign stream_is_home = ({1'b0, stream_index} < n_home);

  // Where both atoms are home atoms the pair is kept on one side only. A self pair has s = h
  // and s + h even, so the same term drops it.
  assign keep = ~stream_is_home | ((stream_index > home_index) ^ stream_index[0] ^ tile_id[0]);

  // S1: per axis distance and midpoint
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [19:0] stream_coord;
    logic [19:0] home_coord;
    logic [20:0] forward;
    logic [19:0] backward;
    logic [20:0] total;
    logic [19:0] magnitude;
    logic        wrapped;
    logic [6:0]  unused_low_bits;

    assign stream_coord = lane_data[20 * axis +: 20];
    assign home_coord = home_position[20 * axis +: 20];

    // Both differences are formed in parallel, so the magnitude needs no negation after the
    // subtract and S1 stays one add deep.
    assign forward = {1'b0, stream_coord} - {1'b0, home_coord};
    assign backward = home_coord - stream_coord;
    assign total = {1'b0, stream_coord} + {1'b0, home_coord};

    assign magnitude = forward[19] ? backward : forward[19:0];
    assign reduced[axis] = (magnitude[19:SATURATE] != '0) ? 10'h3ff : magnitude[SATURATE-1:SHIFT];

    // The doubled midpoint is xs + xh, moved by 2^20 (mod 2^21) when the periodic difference
    // wrapped. Only its upper 20 bits matter against the doubled bounds.
    assign wrapped = forward[20] ^ forward[19];
    assign half[axis] = {total[20] ^ wrapped, total[19:1]};
    assign unused_low_bits = {total[0], magnitude[SHIFT-1:0]};
  end

  assign s1_load = advance & home_valid & lane_valid & keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= home_valid & lane_valid & keep;
    end
  end

  pau_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s1_load),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      s1_reduced[axis] <= reduced[axis];
      s1_half[axis] <= half[axis];
    end
    s1_stream <= {stream_index, lane_data[63:60]};
  end

  // S2: partial products and ownership
  // A 10-bit square splits into halves, x = 32 h + l, as 1024 h^2 + 64 h l + l^2. The two
  // squares do not overlap and are simply placed side by side, which leaves one mixed product
  // to add in S3 and keeps S2 to three 5-bit products.
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [4:0] high;
    logic [4:0] low;
    logic [9:0] high_square;
    logic [9:0] low_square;

    assign high = s1_reduced[axis][9:5];
    assign low = s1_reduced[axis][4:0];
    assign high_square = high * high;
    assign low_square = low * low;
    assign outer[axis] = {high_square, low_square};
    assign mixed[axis] = high * low;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_owner
    assign owned_axis[axis] = (s1_half[axis] >= lo[20 * axis +: 20])
                            & ({1'b0, s1_half[axis]} < hi[21 * axis +: 21]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid & (&owned_axis);
    end
  end

  pau_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (advance & s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      s2_outer[axis] <= outer[axis];
      s2_mixed[axis] <= mixed[axis];
    end
    s2_stream <= s1_stream;
  end

  // S3: sum of the partial products
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  pau_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (advance & s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  // The six partial products pass a carry-save tree of three levels, which leaves a single
  // carry-propagate add in S3. No carry leaves bit 21, because the total is below 2^22.
  assign term[0] = 22'(s2_outer[0]);
  assign term[1] = 22'(s2_outer[1]);
  assign term[2] = 22'(s2_outer[2]);
  assign term[3] = 22'({s2_mixed[0], 6'd0});
  assign term[4] = 22'({s2_mixed[1], 6'd0});
  assign term[5] = 22'({s2_mixed[2], 6'd0});

  assign sum_a = term[0] ^ term[1] ^ term[2];
  assign carry_a = majority(term[0], term[1], term[2]) << 1;
  assign sum_b = term[3] ^ term[4] ^ term[5];
  assign carry_b = majority(term[3], term[4], term[5]) << 1;
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = majority(sum_a, carry_a, sum_b) << 1;
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = majority(sum_c, carry_c, carry_b) << 1;

  always_ff @(posedge s3_clk) begin
    s3_distance <= sum_d + carry_d;
    s3_stream <= s2_stream;
  end

  // cutoff compare and push
  assign push = advance & s3_valid & (s3_distance <= cutoff);
  assign pair = {s3_stream[12:4], pair_home_entry, s3_stream[3:0], pair_home_type, s3_distance};

endmodule
