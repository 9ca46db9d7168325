// Force accumulator of 128 entries, each {fx, fy, fz, count}, taking one update a cycle.
// A0 registers the update and reads its entry, A1 adds the update to the stored sums or to a
// sum still on its way to the same entry, and A2 writes the result back. A drain read uses the
// same read path, returns the entry two cycles later and clears its valid bit, and an entry
// whose valid bit is clear reads as zero.
module pau_acc #(
  parameter int COUNT_IN_BITS = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     upd_valid,
  input  logic [6:0]               upd_entry,
  input  logic [31:0]              upd_fx,
  input  logic [31:0]              upd_fy,
  input  logic [31:0]              upd_fz,
  input  logic [COUNT_IN_BITS-1:0] upd_count,
  input  logic                     drain_valid,
  input  logic [6:0]               drain_entry,
  output logic                     rd_valid,
  output logic [31:0]              rd_fx,
  output logic [31:0]              rd_fy,
  output logic [31:0]              rd_fz,
  output logic [15:0]              rd_count,
  output logic                     busy
);

  localparam int ENTRIES = 128;

  // A0: read issue
  logic        read_enable;
  logic [6:0]  read_entry;
  logic        near_hit;
  logic        far_hit;
  logic        entry_stored;
  logic [63:0] read_xy;
  logic [63:0] read_zc;
  logic [15:0] unused_count_high;

  // A1: update and bypass select
  logic                     a1_valid;
  logic                     a1_drain;
  logic                     a1_take_near;
  logic                     a1_take_far;
  logic                     a1_take_stored;
  logic [6:0]               a1_entry;
  logic [31:0]              a1_fx;
  logic [31:0]              a1_fy;
  logic [31:0]              a1_fz;
  logic [COUNT_IN_BITS-1:0] a1_count;
  logic [31:0]              base_fx;
  logic [31:0]              base_fy;
  logic [31:0]              base_fz;
  logic [15:0]              base_count;
  logic [31:0]              sum_fx;
  logic [31:0]              sum_fy;
  logic [31:0]              sum_fz;
  logic [15:0]              sum_count;

  // A2: write back
  logic        a2_valid;
  logic [6:0]  a2_entry;
  logic [31:0] a2_fx;
  logic [31:0] a2_fy;
  logic [31:0] a2_fz;
  logic [15:0] a2_count;

  // A3: copy of the last write
  logic [31:0] a3_fx;
  logic [31:0] a3_fy;
  logic [31:0] a3_fz;
  logic [15:0] a3_count;

  logic [ENTRIES-1:0] stored;

  logic a1_clk;
  logic a2_clk;
  logic a3_clk;
  logic rd_clk;

  // read issue
  assign read_enable = upd_valid | drain_valid;
  assign read_entry = drain_valid ? drain_entry : upd_entry;
  assign entry_stored = stored[read_entry];

  // An update one cycle ahead to the same entry is still in A1 and one two cycles ahead is
  // being written, so neither is in the data that this read returns. A1 takes their sums instead.
  assign near_hit = a1_valid & (a1_entry == upd_entry);
  assign far_hit = a2_valid & (a2_entry == upd_entry);

  pau_acc_ram u_ram_xy (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_entry),
    .read_data    (read_xy),
    .write_enable (a2_valid),
    .write_addr   (a2_entry),
    .write_data   ({a2_fy, a2_fx})
  );

  pau_acc_ram u_ram_zc (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_entry),
    .read_data    (read_zc),
    .write_enable (a2_valid),
    .write_addr   (a2_entry),
    .write_data   ({16'd0, a2_count, a2_fz})
  );

  // entry valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      if (a2_valid) begin
        stored[a2_entry] <= 1'b1;
      end
      if (drain_valid) begin
        stored[drain_entry] <= 1'b0;
      end
    end
  end

  // A1 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
      a1_drain <= 1'b0;
    end else begin
      a1_valid <= upd_valid;
      a1_drain <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_take_near <= near_hit;
    a1_take_far <= far_hit & ~near_hit;
    a1_take_stored <= entry_stored & ~near_hit & ~far_hit;
  end

  pau_clock_gate u_a1_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .scan_en   (scan_en),
    .gated_clk (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_entry <= upd_entry;
    a1_fx <= upd_fx;
    a1_fy <= upd_fy;
    a1_fz <= upd_fz;
    a1_count <= upd_count;
  end

  // The count is kept to 16 bits, the width that the drain returns.
  assign unused_count_high = read_zc[63:48];

  // bypass select
  assign base_fx = ({32{a1_take_near}} & a2_fx)
                 | ({32{a1_take_far}} & a3_fx)
                 | ({32{a1_take_stored}} & read_xy[31:0]);
  assign base_fy = ({32{a1_take_near}} & a2_fy)
                 | ({32{a1_take_far}} & a3_fy)
                 | ({32{a1_take_stored}} & read_xy[63:32]);
  assign base_fz = ({32{a1_take_near}} & a2_fz)
                 | ({32{a1_take_far}} & a3_fz)
                 | ({32{a1_take_stored}} & read_zc[31:0]);
  assign base_count = ({16{a1_take_near}} & a2_count)
                    | ({16{a1_take_far}} & a3_count)
                    | ({16{a1_take_stored}} & read_zc[47:32]);

  // sums
  assign sum_fx = base_fx + a1_fx;
  assign sum_fy = base_fy + a1_fy;
  assign sum_fz = base_fz + a1_fz;
  assign sum_count = base_count + 16'(a1_count);

  // A2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  pau_clock_gate u_a2_gate (
    .clk       (clk),
    .enable    (a1_valid),
    .scan_en   (scan_en),
    .gated_clk (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_entry <= a1_entry;
    a2_fx <= sum_fx;
    a2_fy <= sum_fy;
    a2_fz <= sum_fz;
    a2_count <= sum_count;
  end

  // A3 registers
  pau_clock_gate u_a3_gate (
    .clk       (clk),
    .enable    (a2_valid),
    .scan_en   (scan_en),
    .gated_clk (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_fx <= a2_fx;
    a3_fy <= a2_fy;
    a3_fz <= a2_fz;
    a3_count <= a2_count;
  end

  // drain read data, held until the next drain read
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= a1_drain;
    end
  end

  pau_clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (a1_drain),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_fx <= base_fx;
    rd_fy <= base_fy;
    rd_fz <= base_fz;
    rd_count <= base_count;
  end

  assign busy = a1_valid | a2_valid;

endmodule
