// Position intake. Each accepted flit is written to the halo store from the input
// register and passes two more stages before its HOME beat, which leaves room for the two
// CONFIG beats that a step started by its first flit sends ahead of it.
module pau_top_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pos_accept,
  input  logic [127:0] pos_data,
  input  logic [7:0]   flit_index,
  input  logic [9:0]   step_n_home,
  output logic         halo_write,
  output logic [7:0]   halo_write_index,
  output logic [127:0] halo_write_data,
  output logic         home_valid,
  output logic [8:0]   home_index,
  output logic         home_high_valid,
  output logic [127:0] home_data,
  output logic         load_busy
);

  logic         input_valid;
  logic [7:0]   input_index;
  logic [127:0] input_data;

  logic         delay_valid;
  logic [7:0]   delay_index;
  logic [127:0] delay_data;
  logic         delay_clk;

  logic         home_stage_valid;
  logic [7:0]   home_stage_index;
  logic         home_clk;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pos_accept;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= flit_index;
    input_data <= pos_data;
  end

  assign halo_write = input_valid;
  assign halo_write_index = input_index;
  assign halo_write_data = input_data;

  // two stages to the HOME beat
  pau_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  pau_clock_gate u_home_gate (
    .clk       (clk),
    .enable    (delay_valid),
    .scan_en   (scan_en),
    .gated_clk (home_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      home_stage_valid <= 1'b0;
    end else begin
      delay_valid <= input_valid;
      home_stage_valid <= delay_valid;
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_index <= input_index;
    delay_data <= input_data;
  end

  always_ff @(posedge home_clk) begin
    home_stage_index <= delay_index;
    home_data <= delay_data;
  end

  // records below N_HOME go to the tiles
  assign home_index = {home_stage_index, 1'b0};
  assign home_valid = home_stage_valid & (10'(home_index) < step_n_home);
  assign home_high_valid = 10'({home_stage_index, 1'b1}) < step_n_home;

  assign load_busy = input_valid | delay_valid | home_stage_valid;

endmodule
