// Balchik-PAU top-level testbench
module pau_tb;

  import pau_pkg::LANES;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_N_STREAM = 16'h0010;
  localparam logic [15:0] ADDR_N_HOME = 16'h0014;
  localparam logic [15:0] ADDR_CUTOFF = 16'h0018;
  localparam logic [15:0] ADDR_LO_X = 16'h0020;
  localparam logic [15:0] ADDR_HI_X = 16'h0030;
  localparam logic [15:0] ADDR_PASS = 16'h0040;
  localparam logic [15:0] ADDR_STRAY = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h5041_5501;
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ARM = 32'h2;
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_MATCH = 2;
  localparam int PHASE_DRAIN = 3;

  // case file layout, mirrored in tb/gen_cases.py
  localparam int FLIT_BASE = 'h20;
  localparam int DRAIN_BASE = 'h120;
  localparam int PAIR_BASE = 'h520;
  localparam int CASE_WORDS = PAIR_BASE + 131072;

  localparam int RESET_MIN = 8;
  localparam int DRAIN_QUIET = 32;
  localparam int REG_TIMEOUT = 400;

  // ports
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic pos_valid;
  wire pos_ready;
  logic [127:0] pos_data;
  wire drain_valid;
  logic drain_ready;
  wire [127:0] drain_data;
  wire [3:0] pair_valid;
  logic [3:0] pair_ready;
  wire [45:0] pair_data [4];
  logic [3:0] ret_valid;
  wire [3:0] ret_ready;
  logic [111:0] ret_data [4];
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
  wire [4:0] scan_out;

  pau_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .pos_valid(pos_valid),
    .pos_ready(pos_ready),
    .pos_data(pos_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .pair0_valid(pair_valid[0]),
    .pair0_ready(pair_ready[0]),
    .pair0_data(pair_data[0]),
    .pair1_valid(pair_valid[1]),
    .pair1_ready(pair_ready[1]),
    .pair1_data(pair_data[1]),
    .pair2_valid(pair_valid[2]),
    .pair2_ready(pair_ready[2]),
    .pair2_data(pair_data[2]),
    .pair3_valid(pair_valid[3]),
    .pair3_ready(pair_ready[3]),
    .pair3_data(pair_data[3]),
    .force0_valid(ret_valid[0]),
    .force0_ready(ret_ready[0]),
    .force0_data(ret_data[0]),
    .force1_valid(ret_valid[1]),
    .force1_ready(ret_ready[1]),
    .force1_data(ret_data[1]),
    .force2_valid(ret_valid[2]),
    .force2_ready(ret_ready[2]),
    .force2_data(ret_data[2]),
    .force3_valid(ret_valid[3]),
    .force3_ready(ret_ready[3]),
    .force3_data(ret_data[3]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // step vectors
  class StepCase;
    string name;
    logic [31:0] n_stream;
    logic [31:0] n_home;
    logic [31:0] cutoff;
    logic [31:0] lo [3];
    logic [31:0] hi [3];
    int flit_count;
    int pair_total;
    int tile_pairs [4];
    int ideal_pass;
    int eff_stream;
    int eff_home;
    logic [127:0] flits [$];
    logic [127:0] drain [$];
    logic [45:0] pair_map [int];
  endclass

  // one step as run
  class StepRun;
    StepCase c;
    int tag;
    bit by_start;
    bit started;
    bit done;
    int flits_in;
    int drain_index;
    int got [4];
    longint first_pos;
    longint last_pos;
    longint first_drain_valid;
    longint first_drain;
    longint last_drain;
    int pass_cycles;

    function new(StepCase from, int number);
      c = from;
      tag = number;
      by_start = 0;
      started = 0;
      done = 0;
      flits_in = 0;
      drain_index = 0;
      foreach (got[n]) got[n] = 0;
      first_pos = -1;
      last_pos = -1;
      first_drain_valid = -1;
      first_drain = -1;
      last_drain = -1;
      pass_cycles = -1;
    endfunction
  endclass

  typedef struct {
    longint due;
    logic [111:0] data;
    int kind;
    bit held;
  } return_item_t;

  localparam int KIND_PAIR = 0;
  localparam int KIND_INJECTED = 1;

  // run options
  string test_name;
  int seed = 0;
  real period_ns = 0;
  int core_high_ps = 0;
  int core_low_ps = 0;
  int reg_phase_ps = 0;
  longint watchdog_cycles = 0;
  longint last_progress = 0;

  // clocks and edges
  longint core_cycle = 0;
  longint reg_cycle = 0;
  realtime core_rise_time = 0;
  realtime reg_rise_time = 0;
  realtime reg_fall_time = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  bit core_judge = 0;
  bit reg_judge = 0;
  bit random_inputs = 0;

  // errors
  int errors = 0;

  // vectors and steps
  logic [127:0] case_words [0:CASE_WORDS-1];
  StepCase case_cache [string];
  StepRun expect_queue [$];
  StepRun run_log [$];
  int next_tag = 0;
  bit seen [int];

  // position source
  logic [127:0] pos_queue [$];
  StepRun pos_owner [$];
  bit pos_offering = 0;
  int pos_gap_pct = 0;
  bit pos_pause = 0;
  bit pos_low_check = 0;
  bit pos_high_check = 0;
  bit garbage_when_idle = 0;

  // pair sinks
  int pair_mode [4];
  int pair_pct [4];
  int pair_hold [4];
  bit pair_level [4];
  int outstanding [4];

  // force return sources
  return_item_t pending [4][$];
  return_item_t offer_item [4];
  bit offering [4];
  logic [111:0] old_returns [4][$];
  int ret_delay_min = 0;
  int ret_delay_max = 0;
  bit ret_random_order = 0;
  int ret_gap_pct = 0;
  bit ret_hold_all = 0;
  bit hold_key [int];
  longint last_xfer_cycle = 0;
  int stray_count = 0;
  logic [3:0] stray_bits = 0;

  // drain sink
  int drain_mode = 0;
  int drain_pct = 0;
  int drain_hold = 0;
  bit drain_level = 0;

  // output stability
  bit pair_prev_valid [4];
  bit pair_prev_xfer [4];
  logic [45:0] pair_prev_data [4];
  bit drain_prev_valid = 0;
  bit drain_prev_xfer = 0;
  logic [127:0] drain_prev_data = 0;

  // bypass distances seen at the force ports
  longint last_home_return [int];
  longint last_import_return [int];
  int last_import_port [int];
  int home_hits [4];
  int import_same [4];
  int import_cross [4];

  // ready duty over a window
  bit duty_window = 0;
  longint duty_cycles = 0;
  longint duty_ready [4];

  // register port
  bit reg_busy = 0;
  int reg_delay_max = 0;
  longint reg_last_end = 0;
  bit reg_ack_prev = 0;
  bit reg_req_prev = 0;
  bit reg_read_prev = 0;
  logic [31:0] reg_rdata_prev = 0;
  logic [31:0] shadow [int];
  bit bench_armed = 0;
  int reg_latency_max = 0;

  // -------------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.3fns cycle=%0d: %s", $realtime, core_cycle, message);
    if (errors == 200) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  function automatic void report_state();
    StepRun r;
    if (expect_queue.size() == 0) begin
      $display("state: no step running");
      return;
    end
    r = expect_queue[0];
    $display("state: step %s, flits %0d/%0d, pairs %0d %0d %0d %0d of %0d %0d %0d %0d, outstanding %0d %0d %0d %0d, waiting returns %0d %0d %0d %0d, drain flit %0d",
             r.c.name, r.flits_in, r.c.flit_count, r.got[0], r.got[1], r.got[2], r.got[3],
             r.c.tile_pairs[0], r.c.tile_pairs[1], r.c.tile_pairs[2], r.c.tile_pairs[3],
             outstanding[0], outstanding[1], outstanding[2], outstanding[3],
             pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size(), r.drain_index);
  endfunction

  task automatic finish_run();
    $display("summary: test %s seed %0d cycles %0d errors %0d", test_name, seed, core_cycle, errors);
    $display("bypass distances home %0d/%0d/%0d, import same port %0d/%0d/%0d, import across ports %0d/%0d/%0d/%0d",
             home_hits[1], home_hits[2], home_hits[3], import_same[1], import_same[2], import_same[3],
             import_cross[0], import_cross[1], import_cross[2], import_cross[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // vectors

  function automatic StepCase load_case(string name);
    StepCase c;
    logic [127:0] word;
    int key;
    if (case_cache.exists(name))
      return case_cache[name];

    c = new;
    c.name = name;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0][31:0] != {16'h5041, 16'(LANES)})
      fail($sformatf("case %s: header %h does not match LANES %0d, rerun tb/gen_cases.py",
                     name, case_words[0][31:0], LANES));
    c.n_stream = case_words[1][31:0];
    c.n_home = case_words[2][31:0];
    c.cutoff = case_words[3][31:0];
    for (int axis = 0; axis < 3; axis++) begin
      c.lo[axis] = case_words[4 + axis][31:0];
      c.hi[axis] = case_words[7 + axis][31:0];
    end
    c.flit_count = int'(case_words[10][31:0]);
    c.pair_total = int'(case_words[11][31:0]);
    for (int n = 0; n < 4; n++)
      c.tile_pairs[n] = int'(case_words[12 + n][31:0]);
    c.ideal_pass = int'(case_words[16][31:0]);
    c.eff_stream = int'(case_words[17][31:0]);
    c.eff_home = int'(case_words[18][31:0]);
    for (int i = 0; i < c.flit_count; i++)
      c.flits.push_back(case_words[FLIT_BASE + i]);
    for (int i = 0; i < 1024; i++)
      c.drain.push_back(case_words[DRAIN_BASE + i]);
    for (int i = 0; i < c.pair_total; i++) begin
      word = case_words[PAIR_BASE + i];
      key = pair_key(int'(word[47:46]), word[45:0]);
      c.pair_map[key] = word[45:0];
    end
    if (c.pair_map.size() != c.pair_total)
      fail($sformatf("case %s: %0d pairs listed, %0d distinct", name, c.pair_total, c.pair_map.size()));
    case_cache[name] = c;
    return c;
  endfunction

  function automatic int pair_key(int tile, logic [45:0] pair);
    return (tile << 16) | (int'(pair[45:37]) << 7) | int'(pair[36:30]);
  endfunction

  // The force is a function of the pair record and the tile, as in the model's pair_force.
  function automatic logic [111:0] return_for(int tile, logic [45:0] pair);
    logic [63:0] value;
    logic [63:0] product_x;
    logic [63:0] product_y;
    logic [63:0] product_z;
    value = {18'd0, pair};
    product_x = value * 64'h9E37_79B1;
    product_y = value * 64'h85EB_CA77;
    product_z = value * 64'hC2B2_AE3D + 64'(tile);
    return {pair[45:37], pair[36:30], product_z[31:0], product_y[31:0], product_x[31:0]};
  endfunction

  // -------------------------------------------------------------------------
  // clocks

  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1ps);
      core_cycle++;
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ps * 1ps);
    forever begin
      reg_cycle++;
      reg_rise_time = $realtime;
      clk_reg = 1'b1;
      #2ns;
      reg_fall_time = $realtime;
      clk_reg = 1'b0;
      #2ns;
    end
  endtask

  // -------------------------------------------------------------------------
  // core-side monitor and sources

  function automatic void check_outputs_low();
    if (pos_ready)
      fail("pos_ready high while rst_core_n is low");
    if (drain_valid)
      fail("drain_valid high while rst_core_n is low");
    for (int n = 0; n < 4; n++) begin
      if (ret_ready[n])
        fail($sformatf("force%0d_ready high while rst_core_n is low", n));
      if (pair_valid[n])
        fail($sformatf("pair%0d_valid high while rst_core_n is low", n));
    end
  endfunction

  function automatic void core_reset_cleanup();
    expect_queue.delete();
    seen.delete();
    pos_queue.delete();
    pos_owner.delete();
    pos_offering = 0;
    for (int n = 0; n < 4; n++) begin
      if (offering[n])
        old_returns[n].push_back(offer_item[n].data);
      offering[n] = 0;
      foreach (pending[n][i])
        old_returns[n].push_back(pending[n][i].data);
      pending[n].delete();
      outstanding[n] = 0;
      pair_prev_valid[n] = 0;
    end
    drain_prev_valid = 0;
    stray_count = 0;
    stray_bits = 0;
    bench_armed = 0;
  endfunction

  function automatic void pos_accepted(logic [127:0] data);
    StepRun r;
    if (pos_owner.size() == 0) begin
      fail("position flit accepted that the bench did not offer");
      return;
    end
    r = pos_owner[0];
    if (data != pos_queue[0])
      fail("bench position queue out of step");
    if (expect_queue.size() == 0 || expect_queue[0] != r)
      fail($sformatf("step %s: position flit accepted before the before step's drain ended", r.c.name));
    if (r.flits_in == 0) begin
      r.first_pos = core_cycle;
      r.started = 1;
    end
    r.flits_in++;
    if (r.flits_in == r.c.flit_count)
      r.last_pos = core_cycle;
    pos_queue.pop_front();
    pos_owner.pop_front();
  endfunction

  function automatic void schedule_return(int n, logic [45:0] pair);
    return_item_t item;
    int key;
    key = pair_key(n, pair);
    item.data = return_for(n, pair);
    item.kind = KIND_PAIR;
    item.held = ret_hold_all || hold_key.exists(key);
    if (ret_delay_max > ret_delay_min)
      item.due = core_cycle + longint'($urandom_range(ret_delay_max, ret_delay_min));
    else
      item.due = core_cycle + ret_delay_min;
    pending[n].push_back(item);
  endfunction

  function automatic void pair_accepted(int n, logic [45:0] pair);
    StepRun r;
    int key;
    key = pair_key(n, pair);
    last_xfer_cycle = core_cycle;
    outstanding[n]++;
    schedule_return(n, pair);
    if (expect_queue.size() == 0) begin
      fail($sformatf("pair%0d %h delivered with no step running", n, pair));
      return;
    end
    r = expect_queue[0];
    if (r.first_drain_valid >= 0)
      fail($sformatf("step %s: pair%0d %h delivered after the drain started", r.c.name, n, pair));
    if (!r.c.pair_map.exists(key))
      fail($sformatf("step %s: pair%0d s=%0d entry=%0d (h=%0d) not expected by the model: %h",
                     r.c.name, n, pair[45:37], pair[36:30], 4 * pair[36:30] + n, pair));
    else if (seen.exists(key))
      fail($sformatf("step %s: pair%0d s=%0d entry=%0d delivered twice", r.c.name, n, pair[45:37], pair[36:30]));
    else begin
      if (r.c.pair_map[key] != pair)
        fail($sformatf("step %s: pair%0d s=%0d entry=%0d is %h, model %h",
                       r.c.name, n, pair[45:37], pair[36:30], pair, r.c.pair_map[key]));
      seen[key] = 1;
      r.got[n]++;
    end
  endfunction

  function automatic void return_accepted(int n, return_item_t item);
    int home_key;
    int stream;
    longint distance;
    last_xfer_cycle = core_cycle;
    if (outstanding[n] == 0 || !bench_armed) begin
      if (item.kind == KIND_PAIR && bench_armed)
        fail($sformatf("bench: return on force%0d with nothing outstanding", n));
      if (stray_count < 32'hFFFF)
        stray_count++;
      stray_bits[n] = 1'b1;
      return;
    end
    if (item.kind != KIND_PAIR)
      fail($sformatf("bench: injected return on force%0d while pairs are outstanding", n));
    outstanding[n]--;

    home_key = (n << 7) | int'(item.data[102:96]);
    stream = int'(item.data[111:103]);
    if (last_home_return.exists(home_key)) begin
      distance = core_cycle - last_home_return[home_key];
      if (distance >= 1 && distance <= 3)
        home_hits[distance]++;
    end
    last_home_return[home_key] = core_cycle;
    if (last_import_return.exists(stream)) begin
      distance = core_cycle - last_import_return[stream];
      if (distance <= 3) begin
        if (last_import_port[stream] == n && distance >= 1)
          import_same[distance]++;
        else if (last_import_port[stream] != n)
          import_cross[distance]++;
      end
    end
    last_import_return[stream] = core_cycle;
    last_import_port[stream] = n;
  endfunction

  function automatic void drain_seen_valid();
    StepRun r;
    if (expect_queue.size() == 0) begin
      fail("drain_valid high with no step running");
      return;
    end
    r = expect_queue[0];
    if (r.first_drain_valid >= 0)
      return;
    r.first_drain_valid = core_cycle;
    if (!r.started && !r.by_start)
      fail($sformatf("step %s: drain before any position flit", r.c.name));
    for (int n = 0; n < 4; n++) begin
      if (r.got[n] != r.c.tile_pairs[n])
        fail($sformatf("step %s: drain started with %0d of %0d pairs delivered on pair%0d",
                       r.c.name, r.got[n], r.c.tile_pairs[n], n));
      if (outstanding[n] != 0)
        fail($sformatf("step %s: drain started with %0d pairs outstanding on force%0d",
                       r.c.name, outstanding[n], n));
    end
    if (core_cycle - last_xfer_cycle <= DRAIN_QUIET)
      fail($sformatf("step %s: drain started %0d cycles after the last pair or return transfer",
                     r.c.name, core_cycle - last_xfer_cycle));
  endfunction

  function automatic void drain_accepted(logic [127:0] flit);
    StepRun r;
    logic [127:0] expected;
    if (expect_queue.size() == 0)
      return;
    r = expect_queue[0];
    if (r.first_drain < 0)
      r.first_drain = core_cycle;
    expected = r.c.drain[r.drain_index];
    if (flit !== expected)
      fail($sformatf("step %s: drain flit %0d is cnt=%0d atom=%0d z=%h fx=%h fy=%h fz=%h, model cnt=%0d atom=%0d fx=%h fy=%h fz=%h",
                     r.c.name, r.drain_index, flit[127:112], flit[105:96], flit[111:106],
                     flit[31:0], flit[63:32], flit[95:64], expected[127:112], expected[105:96],
                     expected[31:0], expected[63:32], expected[95:64]));
    r.drain_index++;
    if (r.drain_index == 1024) begin
      r.last_drain = core_cycle;
      r.done = 1;
      expect_queue.pop_front();
      seen.delete();
    end
  endfunction

  function automatic int pick_return(int n);
    int chosen;
    int count;
    chosen = -1;
    count = 0;
    for (int i = 0; i < pending[n].size(); i++) begin
      if (pending[n][i].held || pending[n][i].due > core_cycle + 1)
        continue;
      if (!ret_random_order) begin
        chosen = i;
        break;
      end
      count++;
      if ($urandom_range(count - 1) == 0)
        chosen = i;
    end
    return chosen;
  endfunction

  // Chooses what each source offers in the next cycle.
  function automatic void select_offers();
    int index;
    if (!pos_offering && pos_queue.size() > 0 && !pos_pause)
      if (pos_gap_pct == 0 || $urandom_range(99) >= pos_gap_pct)
        pos_offering = 1;
    for (int n = 0; n < 4; n++) begin
      if (offering[n])
        continue;
      if (ret_gap_pct != 0 && $urandom_range(99) < ret_gap_pct)
        continue;
      index = pick_return(n);
      if (index >= 0) begin
        offer_item[n] = pending[n][index];
        pending[n].delete(index);
        offering[n] = 1;
      end
    end
  endfunction

  function automatic bit next_level(input int mode, input int pct, inout int hold, inout bit level);
    case (mode)
      0: level = 1;
      1: level = $urandom_range(99) < pct;
      2: level = 0;
      default: begin
        if (hold == 0) begin
          level = $urandom_range(99) < pct;
          hold = $urandom_range(mode);
        end else
          hold--;
      end
    endcase
    return level;
  endfunction

  always @(posedge clk_core) begin : core_side
    bit in_reset;
    bit late_reset;
    bit xfer;
    bit level;
    in_reset = !rst_core_n;
    core_reset_edges = in_reset ? core_reset_edges + 1 : 0;
    late_reset = core_reset_edges >= 4;

    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", core_cycle));
      report_state();
      finish_run();
    end
    if (pos_valid && pos_ready || drain_valid && drain_ready || (pair_valid & pair_ready) != 0 ||
        (ret_valid & ret_ready) != 0 || reg_req != reg_req_prev)
      last_progress = core_cycle;
    if (core_cycle - last_progress > 20000) begin
      fail("no transfer on any port for 20000 cycles");
      report_state();
      finish_run();
    end

    if (core_judge) begin
      if (late_reset)
        check_outputs_low();
      if (pos_low_check && !in_reset && pos_ready)
        fail("pos_ready high while the block is not armed or N_STREAM is 0");
      if (pos_high_check && !pos_ready)
        fail("pos_ready low in IDLE while armed with N_STREAM not 0");

      // position port
      if (pos_valid && pos_ready) begin
        if (late_reset)
          fail("position flit accepted while rst_core_n is low");
        else if (!in_reset)
          pos_accepted(pos_data);
        pos_offering = 0;
      end

      // pair ports
      for (int n = 0; n < 4; n++) begin
        xfer = pair_valid[n] && pair_ready[n];
        if (!in_reset && pair_prev_valid[n] && !pair_prev_xfer[n])
          if (!pair_valid[n] || pair_data[n] != pair_prev_data[n])
            fail($sformatf("pair%0d_valid or data changed before the transfer", n));
        if (xfer) begin
          if (late_reset)
            fail($sformatf("pair%0d transfer while rst_core_n is low", n));
          else if (in_reset)
            old_returns[n].push_back(return_for(n, pair_data[n]));
          else
            pair_accepted(n, pair_data[n]);
        end
        pair_prev_valid[n] = pair_valid[n] && !in_reset;
        pair_prev_xfer[n] = xfer;
        pair_prev_data[n] = pair_data[n];
      end

      // force ports
      for (int n = 0; n < 4; n++) begin
        if (ret_valid[n] && ret_ready[n]) begin
          if (late_reset)
            fail($sformatf("force%0d return accepted while rst_core_n is low", n));
          else if (!in_reset)
            return_accepted(n, offer_item[n]);
          offering[n] = 0;
        end
      end

      // drain port
      if (!in_reset && drain_prev_valid && !drain_prev_xfer)
        if (!drain_valid || drain_data != drain_prev_data)
          fail("drain_valid or drain_data changed before the transfer");
      if (drain_valid && !in_reset) begin
        drain_seen_valid();
        if (drain_ready)
          drain_accepted(drain_data);
      end
      if (drain_valid && drain_ready && late_reset)
        fail("drain flit transferred while rst_core_n is low");
      drain_prev_valid = drain_valid && !in_reset;
      drain_prev_xfer = drain_valid && drain_ready;
      drain_prev_data = drain_data;

      if (duty_window) begin
        duty_cycles++;
        for (int n = 0; n < 4; n++)
          if (ret_ready[n])
            duty_ready[n]++;
      end
    end

    if (in_reset)
      core_reset_cleanup();

    // next cycle's inputs
    if (random_inputs) begin
      pos_valid <= 1'($urandom);
      pos_data <= {$urandom, $urandom, $urandom, $urandom};
      drain_ready <= 1'($urandom);
      pair_ready <= 4'($urandom);
      ret_valid <= 4'($urandom);
      for (int n = 0; n < 4; n++)
        ret_data[n] <= {16'($urandom), $urandom, $urandom, $urandom};
    end else begin
      select_offers();
      pos_valid <= pos_offering;
      if (pos_offering)
        pos_data <= pos_queue[0];
      else if (garbage_when_idle)
        pos_data <= {$urandom, $urandom, $urandom, $urandom};
      for (int n = 0; n < 4; n++) begin
        ret_valid[n] <= offering[n];
        if (offering[n])
          ret_data[n] <= offer_item[n].data;
        else if (garbage_when_idle)
          ret_data[n] <= {16'($urandom), $urandom, $urandom, $urandom};
        level = next_level(pair_mode[n], pair_pct[n], pair_hold[n], pair_level[n]);
        pair_ready[n] <= level;
      end
      level = next_level(drain_mode, drain_pct, drain_hold, drain_level);
      drain_ready <= level;
    end
  end

  // Offers made between edges, so that they are seen in the first cycle after a reset.
  function automatic void offer_now();
    select_offers();
    pos_valid <= pos_offering;
    if (pos_offering)
      pos_data <= pos_queue[0];
    for (int n = 0; n < 4; n++) begin
      ret_valid[n] <= offering[n];
      if (offering[n])
        ret_data[n] <= offer_item[n].data;
    end
  endfunction

  // -------------------------------------------------------------------------
  // register-side monitor

  always @(posedge clk_reg) begin : reg_side
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (reg_judge) begin
      if (reg_reset_edges >= 4 && reg_ack)
        fail("reg_ack high while rst_reg_n is low");
      if (reg_ack && !reg_ack_prev && !reg_req_prev)
        fail("reg_ack rose with no request");
      if (reg_ack && reg_ack_prev && reg_read_prev && reg_rdata != reg_rdata_prev)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", reg_rdata_prev, reg_rdata));
    end
    reg_ack_prev = reg_ack;
    reg_req_prev = reg_req;
    reg_read_prev = !reg_write;
    reg_rdata_prev = reg_rdata;
    if (random_inputs) begin
      reg_req <= 1'($urandom);
      reg_write <= 1'($urandom);
      reg_addr <= 16'($urandom);
      reg_wdata <= $urandom;
    end
  end

  // -------------------------------------------------------------------------
  // outputs change only on their own clock

  function automatic void on_core_edge(string what);
    if (core_judge && $realtime != core_rise_time)
      fail($sformatf("%s changed at %0.3f ns, between clk_core edges", what, $realtime));
  endfunction

  function automatic void on_reg_edge(string what);
    if (reg_judge && $realtime != reg_rise_time)
      fail($sformatf("%s changed at %0.3f ns, between clk_reg edges", what, $realtime));
  endfunction

  always @(pos_ready) on_core_edge("pos_ready");
  always @(drain_valid) on_core_edge("drain_valid");
  always @(drain_data) on_core_edge("drain_data");
  always @(pair_valid) on_core_edge("pairN_valid");
  always @(ret_ready) on_core_edge("forceN_ready");
  always @(pair_data[0]) on_core_edge("pair0_data");
  always @(pair_data[1]) on_core_edge("pair1_data");
  always @(pair_data[2]) on_core_edge("pair2_data");
  always @(pair_data[3]) on_core_edge("pair3_data");
  always @(reg_ack) on_reg_edge("reg_ack");
  always @(reg_rdata) on_reg_edge("reg_rdata");

  function automatic void reset_shadow();
    shadow.delete();
    shadow[ADDR_N_STREAM] = 0;
    shadow[ADDR_N_HOME] = 0;
    shadow[ADDR_CUTOFF] = 0;
    for (int axis = 0; axis < 3; axis++) begin
      shadow[ADDR_LO_X + 4 * axis] = 0;
      shadow[ADDR_HI_X + 4 * axis] = 32'h10_0000;
    end
  endfunction

  // Sequences run as class methods, which Verilator keeps out of line.
  class Bench;

  // -------------------------------------------------------------------------
  // register host

  // The host drives and samples on the falling edge of clk_reg, clear of the block's own edge.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    int waited;
    int hold;
    longint start;
    ok = 0;
    rdata = 0;
    while (reg_busy)
      @(negedge clk_reg);
    reg_busy = 1;
    if (reg_delay_max > 0)
      repeat ($urandom_range(reg_delay_max)) @(negedge clk_reg);
    // The next request may rise in the cycle after reg_ack was seen low.
    if (!($realtime == reg_fall_time && reg_cycle == reg_last_end))
      @(negedge clk_reg);
    while (!rst_reg_n)
      @(negedge clk_reg);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : $urandom;
    reg_req <= 1'b1;
    start = reg_cycle;

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        reg_busy = 0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack %0d clk_reg cycles after a %s of %h", waited, write ? "write" : "read", addr));
        reg_req <= 1'b0;
        reg_busy = 0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if (reg_cycle - start > reg_latency_max)
      reg_latency_max = int'(reg_cycle - start);

    hold = reg_delay_max > 0 ? $urandom_range(reg_delay_max) : 0;
    repeat (hold) begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        reg_busy = 0;
        return;
      end
    end
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_busy = 0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack still high %0d clk_reg cycles after the request fell", waited));
        reg_busy = 0;
        return;
      end
    end while (reg_ack);
    reg_last_end = reg_cycle;
    reg_busy = 0;
    ok = 1;
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    reg_access(1, addr, data, unused, ok);
    if (!ok)
      fail($sformatf("write of %h to %h did not complete", data, addr));
    if (addr == ADDR_CONTROL && data[1])
      bench_armed = 1;
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    bit ok;
    reg_access(0, addr, 0, data, ok);
    if (!ok)
      fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_rd(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // -------------------------------------------------------------------------
  // resets


  // Asserts between edges and releases between edges, `edges` rising edges of clk_core later.
  task automatic core_reset_pulse(input int edges, input int offset_ps);
    @(posedge clk_core);
    #(offset_ps * 1ps);
    rst_core_n <= 1'b0;
    repeat (edges) @(posedge clk_core);
    #((core_high_ps / 3 + 37) * 1ps);
    rst_core_n <= 1'b1;
    reset_shadow();
    bench_armed = 0;
  endtask

  task automatic reg_reset_pulse(input int edges, input int offset_ps);
    @(posedge clk_reg);
    #(offset_ps * 1ps);
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (edges) @(posedge clk_reg);
    #(1313ps);
    rst_reg_n <= 1'b1;
  endtask

  // Waits until the block is running again after a core reset.
  task automatic wait_running();
    int waited;
    waited = 0;
    while (ret_ready != 4'hF) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) begin
        fail($sformatf("forceN_ready %b, 300 cycles after the core reset", ret_ready));
        return;
      end
    end
  endtask

  // Both resets from time 0, each released after its minimum length or `extra` cycles more.
  task automatic initial_reset(input int extra);
    fork
      begin
        repeat (RESET_MIN + extra) @(posedge clk_core);
        #((core_high_ps / 2 + 11) * 1ps);
        rst_core_n <= 1'b1;
      end
      begin
        repeat (RESET_MIN + extra) @(posedge clk_reg);
        #(777ps);
        rst_reg_n <= 1'b1;
      end
    join
    reset_shadow();
    core_judge = 1;
    reg_judge = 1;
    wait_running();
  endtask

  // -------------------------------------------------------------------------
  // steps

  task automatic arm();
    reg_wr(ADDR_CONTROL, CONTROL_ARM);
  endtask

  task automatic set_reg(input logic [15:0] addr, input logic [31:0] value);
    if (!shadow.exists(addr) || shadow[addr] != value) begin
      reg_wr(addr, value);
      shadow[addr] = value;
    end
  endtask

  // N_STREAM goes last, since a flit waiting at the port starts the step once it is not 0.
  task automatic program_step(input StepCase c);
    set_reg(ADDR_N_HOME, c.n_home);
    set_reg(ADDR_CUTOFF, c.cutoff);
    for (int axis = 0; axis < 3; axis++) begin
      set_reg(ADDR_LO_X + 16'(4 * axis), c.lo[axis]);
      set_reg(ADDR_HI_X + 16'(4 * axis), c.hi[axis]);
    end
    set_reg(ADDR_N_STREAM, c.n_stream);
  endtask

  // Queues a step's flits behind whatever is queued, or writes START once the block is idle.
  task automatic start_step(input StepCase c, output StepRun r);
    r = new(c, next_tag);
    next_tag++;
    run_log.push_back(r);
    expect_queue.push_back(r);
    if (c.flit_count > 0) begin
      foreach (c.flits[i]) begin
        pos_queue.push_back(c.flits[i]);
        pos_owner.push_back(r);
      end
    end else begin
      r.by_start = 1;
      while (expect_queue.size() > 0 && expect_queue[0] != r)
        @(posedge clk_core);
      repeat (2) @(posedge clk_core);
      r.started = 1;
      reg_wr(ADDR_CONTROL, CONTROL_START);
    end
  endtask

  function automatic longint step_budget(StepCase c);
    return longint'(c.ideal_pass) * 8 + longint'(c.pair_total) * 6 + 40000;
  endfunction

  task automatic wait_drain_start(input StepRun r);
    longint limit;
    limit = core_cycle + step_budget(r.c);
    while (r.first_drain_valid < 0 && !r.done) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("step %s: no drain after %0d cycles (flits %0d/%0d, pairs %0d %0d %0d %0d of %0d %0d %0d %0d, outstanding %0d %0d %0d %0d)",
                       r.c.name, step_budget(r.c), r.flits_in, r.c.flit_count,
                       r.got[0], r.got[1], r.got[2], r.got[3],
                       r.c.tile_pairs[0], r.c.tile_pairs[1], r.c.tile_pairs[2], r.c.tile_pairs[3],
                       outstanding[0], outstanding[1], outstanding[2], outstanding[3]));
        finish_run();
      end
    end
  endtask

  task automatic wait_done(input StepRun r);
    longint limit;
    wait_drain_start(r);
    limit = core_cycle + 200000;
    while (!r.done) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("step %s: drain stopped at flit %0d", r.c.name, r.drain_index));
        finish_run();
      end
    end
  endtask

  // Reads PASS_CYCLES while the step drains, before a next step can overwrite it.
  task automatic check_pass(input StepRun r);
    logic [31:0] value;
    wait_drain_start(r);
    reg_rd(ADDR_PASS, value);
    r.pass_cycles = int'(value);
    if (r.c.eff_home == 0 || r.c.eff_stream == 0) begin
      if (value != 0)
        fail($sformatf("step %s: PASS_CYCLES %0d for a pass with no sweep", r.c.name, value));
    end else if (int'(value) < r.c.ideal_pass)
      fail($sformatf("step %s: PASS_CYCLES %0d below the sweep length %0d", r.c.name, value, r.c.ideal_pass));
  endtask

  task automatic check_status(input int phase, input string what);
    logic [31:0] value;
    reg_rd(ADDR_STATUS, value);
    if (value !== {29'd0, bench_armed, 2'(phase)})
      fail($sformatf("%s: STATUS %h, expected phase %0d armed %0d", what, value, phase, bench_armed));
  endtask

  // Programs, starts and checks one step.
  task automatic run_step(input string name, output StepRun r);
    StepCase c;
    c = load_case(name);
    program_step(c);
    start_step(c, r);
    check_pass(r);
    wait_done(r);
    note($sformatf("step %s: pairs %0d, pass %0d cycles (sweeps %0d), load %0d..%0d, drain %0d..%0d",
                   c.name, c.pair_total, r.pass_cycles, c.ideal_pass, r.first_pos, r.last_pos,
                   r.first_drain, r.last_drain));
  endtask

  // Settings against the bench's copy.
  task automatic check_registers(input string what);
    reg_expect(ADDR_N_STREAM, shadow[ADDR_N_STREAM] & 32'h3FF, {"N_STREAM ", what});
    reg_expect(ADDR_N_HOME, shadow[ADDR_N_HOME] & 32'h3FF, {"N_HOME ", what});
    reg_expect(ADDR_CUTOFF, shadow[ADDR_CUTOFF] & 32'h3F_FFFF, {"CUTOFF_SQ ", what});
    for (int axis = 0; axis < 3; axis++) begin
      reg_expect(ADDR_LO_X + 16'(4 * axis), shadow[ADDR_LO_X + 4 * axis] & 32'hF_FFFF, {"LO ", what});
      reg_expect(ADDR_HI_X + 16'(4 * axis), shadow[ADDR_HI_X + 4 * axis] & 32'h1F_FFFF, {"HI ", what});
    end
  endtask

  task automatic expect_stray(input string what);
    reg_expect(ADDR_STRAY, {16'(stray_count), 12'd0, stray_bits}, what);
  endtask

  function automatic bit returns_idle();
    for (int n = 0; n < 4; n++)
      if (offering[n] || pending[n].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_returns_idle();
    int waited;
    waited = 0;
    while (!returns_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("force returns not accepted after 20000 cycles");
        finish_run();
      end
    end
  endtask

  function automatic void inject(int n, logic [111:0] data);
    return_item_t item;
    item.data = data;
    item.kind = KIND_INJECTED;
    item.held = 0;
    item.due = core_cycle;
    pending[n].push_back(item);
  endfunction

  function automatic void release_all();
    for (int n = 0; n < 4; n++)
      foreach (pending[n][i]) begin
        pending[n][i].held = 0;
        pending[n][i].due = core_cycle;
      end
  endfunction

  function automatic void set_pairs(int mode, int pct);
    for (int n = 0; n < 4; n++) begin
      pair_mode[n] = mode;
      pair_pct[n] = pct;
    end
  endfunction

  function automatic void quiet_ports();
    set_pairs(0, 100);
    drain_mode = 0;
    pos_gap_pct = 0;
    ret_delay_min = 16;
    ret_delay_max = 16;
    ret_random_order = 0;
    ret_gap_pct = 0;
    reg_delay_max = 0;
  endfunction

  function automatic void random_ports(int level);
    for (int n = 0; n < 4; n++) begin
      pair_mode[n] = (n + level) % 2 ? 1 : 24;
      pair_pct[n] = 25 + 20 * ((n + level) % 4);
    end
    drain_mode = 40;
    drain_pct = 60;
    pos_gap_pct = 30;
    ret_delay_min = 0;
    ret_delay_max = 48;
    ret_random_order = 1;
    ret_gap_pct = 20;
    reg_delay_max = 3;
    garbage_when_idle = 1;
  endfunction

  // -------------------------------------------------------------------------
  // runs

  // Sustained workload: throughput figures and the activity for power.
  task automatic run_workload();
    StepRun r;
    StepCase c;
    quiet_ports();
    initial_reset(0);
    arm();
    c = load_case("workload");
    program_step(c);
    start_step(c, r);
    check_pass(r);
    wait_done(r);
    $display("FIGURE pass_cycles %0d", r.pass_cycles);
    $display("FIGURE step_cycles %0d", r.first_drain - r.last_pos);
    note($sformatf("workload: %0d pairs, load %0d cycles, drain %0d cycles",
                   c.pair_total, r.last_pos - r.first_pos + 1, r.last_drain - r.first_drain + 1));
    if (r.last_pos - r.first_pos + 1 != c.flit_count)
      fail($sformatf("LOAD took %0d cycles for %0d flits offered back to back",
                     r.last_pos - r.first_pos + 1, c.flit_count));
    if (r.pass_cycles != c.ideal_pass)
      fail($sformatf("pass_cycles %0d against the goal of %0d", r.pass_cycles, c.ideal_pass));
  endtask

  // One dense streamed atom in every group, then short sweeps.
  task automatic run_dense();
    StepRun r;
    StepCase c;
    quiet_ports();
    initial_reset(0);
    arm();
    c = load_case("dense");
    program_step(c);
    duty_cycles = 0;
    for (int n = 0; n < 4; n++)
      duty_ready[n] = 0;
    start_step(c, r);
    while (r.first_pos < 0)
      @(posedge clk_core);
    duty_window = 1;
    wait_drain_start(r);
    duty_window = 0;
    check_pass(r);
    wait_done(r);
    $display("FIGURE dense_pass_cycles %0d", r.pass_cycles);
    for (int n = 0; n < 4; n++)
      $display("FIGURE dense_force%0d_ready_pct %0d", n, int'((duty_ready[n] * 100) / duty_cycles));
    note($sformatf("dense: pass %0d cycles against %0d sweep cycles, %0d pairs",
                   r.pass_cycles, c.ideal_pass, c.pair_total));

    run_step("short_sweep", r);
    $display("FIGURE short_sweep_pass_cycles %0d", r.pass_cycles);
  endtask

  // Holds every return, then sends them in an order that hits one entry at distances 1 to 3.
  task automatic release_pattern(input int pattern);
    return_item_t sorted [longint];
    return_item_t item;
    longint key;
    longint due;
    int position;
    for (int n = 0; n < 4; n++) begin
      sorted.delete();
      foreach (pending[n][i]) begin
        item = pending[n][i];
        if (pattern == 0)
          key = (longint'(item.data[102:96]) << 9) | longint'(item.data[111:103]);
        else if (pattern == 1)
          key = (longint'(item.data[111:103]) << 7) | longint'(item.data[102:96]);
        else
          key = (longint'($urandom_range(4095)) << 16) | (longint'(item.data[111:103]) << 7) | longint'(item.data[102:96]);
        sorted[key] = item;
      end
      pending[n].delete();
      due = core_cycle + 4 + n;
      position = 0;
      foreach (sorted[k]) begin
        item = sorted[k];
        item.held = 0;
        item.due = due;
        pending[n].push_back(item);
        position++;
        if (pattern == 2)
          due += 1 + $urandom_range(2);
        else
          due += (position % 7 == 3) ? 2 : (position % 11 == 5) ? 3 : 1;
      end
    end
  endtask

  task automatic run_held_step(input string name, input int pattern);
    StepRun r;
    StepCase c;
    int got;
    longint limit;
    c = load_case(name);
    program_step(c);
    ret_hold_all = 1;
    start_step(c, r);
    limit = core_cycle + step_budget(c);
    do begin
      @(posedge clk_core);
      got = r.got[0] + r.got[1] + r.got[2] + r.got[3];
      if (core_cycle > limit) begin
        fail($sformatf("step %s: %0d of %0d pairs delivered", name, got, c.pair_total));
        finish_run();
      end
    end while (got < c.pair_total);
    ret_hold_all = 0;
    repeat (40) @(posedge clk_core);
    if (r.first_drain_valid >= 0)
      fail($sformatf("step %s: drain started with every return outstanding", name));
    release_pattern(pattern);
    check_pass(r);
    wait_done(r);
  endtask

  task automatic run_bypass();
    quiet_ports();
    ret_random_order = 0;
    initial_reset(2);
    arm();
    run_held_step("bypass_all", 0);
    run_held_step("bypass_all", 1);
    run_held_step("bypass_one", 0);
    run_held_step("bypass_one", 2);
    for (int d = 1; d <= 3; d++) begin
      if (home_hits[d] == 0)
        fail($sformatf("no two returns to one home entry %0d cycles apart", d));
      if (import_same[d] == 0)
        fail($sformatf("no two returns to one streamed entry %0d cycles apart on one port", d));
      if (import_cross[d] == 0)
        fail($sformatf("no two returns to one streamed entry %0d cycles apart across ports", d));
    end
    if (import_cross[0] == 0)
      fail("no two returns to one streamed entry in one cycle across ports");
  endtask

  // Random back-pressure on every port, steps queued back to back.
  task automatic run_backpressure();
    string names [$];
    StepRun runs [$];
    StepRun r;
    StepCase c;
    int hold_tile;
    longint limit;
    if (seed % 2)
      names = '{"bp_a", "bp_b", "bp_c", "bp_f", "bp_e"};
    else
      names = '{"bp_d", "bp_c", "bp_e", "bp_a", "bp_b"};
    random_ports(seed);
    initial_reset(1);
    arm();

    // Settings for the next step are written while the current one runs.
    c = load_case(names[0]);
    program_step(c);
    start_step(c, r);
    runs.push_back(r);
    for (int i = 1; i < names.size(); i++) begin
      while (!r.started)
        @(posedge clk_core);
      c = load_case(names[i]);
      program_step(c);
      check_pass(r);
      start_step(c, r);
      runs.push_back(r);
    end
    check_pass(r);
    wait_done(r);

    // The drain waits while a tile still holds kept pairs at the end of the pass.
    hold_tile = 1;
    c = load_case(seed % 2 ? "bp_f" : "bp_d");
    program_step(c);
    set_pairs(0, 100);
    start_step(c, r);
    limit = core_cycle + step_budget(c);
    while (r.got[hold_tile] < r.c.tile_pairs[hold_tile] - 6) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail("pairs not delivered before the hold");
        finish_run();
      end
    end
    pair_mode[hold_tile] = 2;
    for (int n = 0; n < 4; n++)
      while (n != hold_tile && r.got[n] < r.c.tile_pairs[n])
        @(posedge clk_core);
    wait_returns_idle();
    repeat (400) @(posedge clk_core);
    if (r.first_drain_valid >= 0)
      fail($sformatf("drain started while pair%0d still held %0d pairs", hold_tile,
                     r.c.tile_pairs[hold_tile] - r.got[hold_tile]));
    check_status(PHASE_MATCH, "pairs held in a tile");
    note($sformatf("pair%0d held low with %0d pairs left; drain waited", hold_tile,
                   r.c.tile_pairs[hold_tile] - r.got[hold_tile]));
    random_ports(seed);
    check_pass(r);
    wait_done(r);
    foreach (runs[i])
      if (!runs[i].done)
        fail($sformatf("step %s did not finish", runs[i].c.name));
  endtask

  task automatic run_regs();
    StepRun r;
    StepRun next;
    StepCase c;
    logic [31:0] value;
    logic [15:0] unlisted [$];
    quiet_ports();
    initial_reset(0);

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 0, "CONTROL");
    reg_expect(ADDR_STATUS, 0, "STATUS after reset");
    reg_expect(ADDR_N_STREAM, 0, "N_STREAM reset");
    reg_expect(ADDR_N_HOME, 0, "N_HOME reset");
    reg_expect(ADDR_CUTOFF, 0, "CUTOFF_SQ reset");
    for (int axis = 0; axis < 3; axis++) begin
      reg_expect(ADDR_LO_X + 16'(4 * axis), 0, "LO reset");
      reg_expect(ADDR_HI_X + 16'(4 * axis), 32'h10_0000, "HI reset");
    end
    reg_expect(ADDR_PASS, 0, "PASS_CYCLES reset");
    reg_expect(ADDR_STRAY, 0, "STRAY reset");

    // field widths, read-only registers and unlisted addresses
    reg_wr(ADDR_N_STREAM, 32'hFFFF_FFFF);
    reg_expect(ADDR_N_STREAM, 32'h3FF, "N_STREAM width");
    reg_wr(ADDR_N_HOME, 32'hFFFF_FFFF);
    reg_expect(ADDR_N_HOME, 32'h3FF, "N_HOME width");
    reg_wr(ADDR_CUTOFF, 32'hFFFF_FFFF);
    reg_expect(ADDR_CUTOFF, 32'h3F_FFFF, "CUTOFF_SQ width");
    reg_wr(ADDR_LO_X + 4, 32'hFFFF_FFFF);
    reg_expect(ADDR_LO_X + 4, 32'hF_FFFF, "LO_Y width");
    reg_wr(ADDR_HI_X + 8, 32'hFFFF_FFFF);
    reg_expect(ADDR_HI_X + 8, 32'h1F_FFFF, "HI_Z width");
    reg_wr(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_wr(ADDR_PASS, 32'h1234_5678);
    reg_expect(ADDR_PASS, 0, "PASS_CYCLES after a write");
    reg_wr(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");
    unlisted = '{16'h000C, 16'h001C, 16'h002C, 16'h003C, 16'h0048, 16'h004C, 16'h0080, 16'h0100, 16'h8010, 16'hFFFC};
    foreach (unlisted[i]) begin
      reg_wr(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0, "unlisted address");
    end
    reg_wr(ADDR_N_STREAM, 32'h155);
    reg_wr(ADDR_N_STREAM + 1, 32'h2AA);
    reg_wr(ADDR_N_STREAM + 2, 32'h2AA);
    reg_wr(ADDR_N_STREAM + 3, 32'h2AA);
    reg_expect(ADDR_N_STREAM, 32'h155, "N_STREAM after writes to unaligned addresses");
    reg_expect(ADDR_N_STREAM + 1, 0, "unaligned address");
    reg_expect(ADDR_N_STREAM + 2, 0, "unaligned address");
    reg_expect(ADDR_N_STREAM + 3, 0, "unaligned address");
    reg_expect(ADDR_CONTROL, 0, "CONTROL");

    // START and flits are ignored before ARM
    reset_shadow();
    shadow[ADDR_N_STREAM] = 32'h155;
    shadow[ADDR_N_HOME] = 32'h3FF;
    shadow[ADDR_CUTOFF] = 32'h3F_FFFF;
    shadow[ADDR_LO_X + 4] = 32'hF_FFFF;
    shadow[ADDR_HI_X + 8] = 32'h1F_FFFF;
    pos_low_check = 1;
    reg_wr(ADDR_CONTROL, CONTROL_START);
    repeat (100) @(posedge clk_core);
    if (drain_valid)
      fail("START before ARM started a step");
    reg_expect(ADDR_STATUS, 0, "STATUS after START before ARM");
    pos_low_check = 0;
    arm();
    check_status(PHASE_IDLE, "after ARM");
    arm();
    check_status(PHASE_IDLE, "after a second ARM");
    pos_high_check = 1;
    repeat (20) @(posedge clk_core);
    pos_high_check = 0;

    // a write in LOAD, MATCH and DRAIN applies to the next step
    c = load_case("reg_a");
    program_step(c);
    ret_hold_all = 1;
    start_step(c, r);
    while (!r.started)
      @(posedge clk_core);
    pos_pause = 1;
    check_status(PHASE_LOAD, "in LOAD");
    c = load_case("reg_b");
    set_reg(ADDR_CUTOFF, c.cutoff);
    pos_pause = 0;
    while (r.last_pos < 0)
      @(posedge clk_core);
    check_status(PHASE_MATCH, "in MATCH");
    program_step(c);
    reg_wr(ADDR_CONTROL, CONTROL_START);
    check_status(PHASE_MATCH, "after START in MATCH");
    drain_mode = 2;
    ret_hold_all = 0;
    release_all();
    wait_drain_start(r);
    check_status(PHASE_DRAIN, "in DRAIN");
    reg_wr(ADDR_CONTROL, CONTROL_START | CONTROL_ARM);
    check_status(PHASE_DRAIN, "after START and ARM in DRAIN");
    check_pass(r);
    drain_mode = 0;
    wait_done(r);
    repeat (2) @(posedge clk_core);
    if (drain_valid)
      fail("a START written in MATCH or DRAIN started a step");
    check_status(PHASE_IDLE, "after the drain");
    value = 0;
    reg_rd(ADDR_PASS, value);
    if (int'(value) != r.pass_cycles)
      fail($sformatf("PASS_CYCLES %0d after the drain, %0d during it", value, r.pass_cycles));

    // PASS_CYCLES keeps its value through the next LOAD
    start_step(c, next);
    while (!next.started)
      @(posedge clk_core);
    pos_pause = 1;
    reg_rd(ADDR_PASS, value);
    if (int'(value) != r.pass_cycles)
      fail($sformatf("PASS_CYCLES %0d in the next LOAD, %0d before", value, r.pass_cycles));
    pos_pause = 0;
    check_pass(next);
    wait_done(next);

    // limits on the copied counts
    run_step("reg_clamp_home", r);
    run_step("reg_clamp_stream", r);
    run_step("reg_c", r);

    // STRAY: sticky bits, count, write-1-to-clear
    for (int n = 0; n < 4; n++)
      if (n != 2)
        inject(n, {9'd5, 7'd3, 96'h1});
    wait_returns_idle();
    expect_stray("three strays");
    reg_wr(ADDR_STRAY, 32'h0000_0002);
    stray_bits[1] = 0;
    stray_count = 0;
    expect_stray("after clearing bit 1");
    inject(2, {9'd5, 7'd3, 96'h1});
    wait_returns_idle();
    expect_stray("stray on force2");
    reg_wr(ADDR_STRAY, 32'hFFFF_FFFF);
    stray_bits = 0;
    stray_count = 0;
    expect_stray("after clearing all");

    // the count stops at 0xFFFF
    for (int k = 0; k < 16400; k++)
      for (int n = 0; n < 4; n++)
        inject(n, {9'(k), 7'(n), 96'(k)});
    wait_returns_idle();
    expect_stray("count limit");
    reg_wr(ADDR_STRAY, 0);
    stray_count = 0;
    expect_stray("count cleared by a write of 0");

    run_step("reg_a", r);
  endtask

  task automatic run_geometry();
    StepRun r;
    quiet_ports();
    ret_delay_min = 4;
    ret_delay_max = 30;
    ret_random_order = 1;
    initial_reset(0);
    arm();
    run_step("imported_pair", r);
    for (int number = 0; number < 8; number++)
      run_step($sformatf("corner_%0d", number), r);

    // midpoints a few units either side of HI
    run_step("upper_face", r);

    // far pairs, dist_sq up to its top bit
    run_step("wide_span", r);
    run_step("wide_frame", r);
    run_step("wide_cutoff", r);
  endtask

  task automatic count_step(input int n_stream, input int n_home);
    StepRun r;
    StepCase c;
    c = load_case($sformatf("count_%0d_%0d", n_stream, n_home));
    program_step(c);
    repeat (4) @(posedge clk_core);
    if (c.n_stream[9:0] == 0)
      pos_low_check = 1;
    else
      pos_high_check = 1;
    repeat (20) @(posedge clk_core);
    pos_low_check = 0;
    pos_high_check = 0;
    start_step(c, r);
    check_pass(r);
    wait_done(r);
    note($sformatf("step %s: pass %0d cycles, sweeps %0d", c.name, r.pass_cycles, c.ideal_pass));
  endtask

  task automatic run_counts();
    quiet_ports();
    ret_delay_min = 2;
    ret_delay_max = 20;
    ret_random_order = 1;
    initial_reset(0);
    arm();
    count_step(0, 0);
    count_step(1, 1);
    count_step(1, 0);
    count_step(2, 2);
    count_step(2, 1);
    count_step(3, 3);
    count_step(3, 0);
    count_step(4, 4);
    count_step(4, 2);
    count_step(0, 4);
    count_step(512, 0);
    count_step(512, 1);
    count_step(512, 3);
    count_step(4, 512);
    count_step(511, 512);
    count_step(0, 0);
    count_step(1, 1);
    count_step(2, 0);
    count_step(3, 3);
    count_step(4, 2);
    count_step(512, 2);
    count_step(511, 4);
    count_step(0, 4);
    core_reset_pulse(RESET_MIN, 100);
    wait_running();
    arm();
    count_step(0, 4);
    count_step(2, 2);
    count_step(1, 0);
    count_step(4, 4);
    count_step(512, 1);
  endtask

  // The last returns of a step reach home atom 0 and streamed atom 0 just before the drain could start.
  task automatic run_drain_race();
    StepRun r;
    StepCase c;
    longint release_at;
    quiet_ports();
    ret_delay_min = 3;
    ret_delay_max = 9;
    ret_random_order = 1;
    initial_reset(0);
    arm();
    c = load_case("drain_race");
    program_step(c);
    hold_key[pair_key(0, {9'd2, 7'd0, 30'd0})] = 1;
    hold_key[pair_key(1, {9'd0, 7'd0, 30'd0})] = 1;
    for (int early = 0; early <= 10; early++) begin
      start_step(c, r);
      while (r.got[0] + r.got[1] + r.got[2] + r.got[3] < c.pair_total)
        @(posedge clk_core);
      while (!(offering[0] == 0 && offering[1] == 0 && offering[2] == 0 && offering[3] == 0 &&
               pending[0].size() == 1 && pending[1].size() == 1 && pending[2].size() == 0 &&
               pending[3].size() == 0 && core_cycle > last_xfer_cycle + 1))
        @(posedge clk_core);
      release_at = last_xfer_cycle + DRAIN_QUIET - early;
      for (int n = 0; n < 2; n++) begin
        pending[n][0].held = 0;
        pending[n][0].due = release_at;
      end
      wait_done(r);
      note($sformatf("returns to home atom 0 and streamed atom 0 offered %0d cycles before the drain could start; drain at %0d",
                     early, r.first_drain_valid - release_at));
    end
    hold_key.delete();
    run_step("drain_race", r);
  endtask

  // Core reset with pairs outstanding, old returns, a stray in mid-pass.
  task automatic core_reset_midstep(input string name, input int when, input int edges);
    StepRun r;
    StepCase c;
    StepCase next;
    int got;
    int before_arm;
    c = load_case(name);
    program_step(c);
    start_step(c, r);
    case (when)
      0: while (r.flits_in < r.c.flit_count / 2) @(posedge clk_core);
      1: begin
        do begin
          @(posedge clk_core);
          got = r.got[0] + r.got[1] + r.got[2] + r.got[3];
        end while (got < c.pair_total / 3);
      end
      default: begin
        wait_drain_start(r);
        while (r.drain_index < 300)
          @(posedge clk_core);
      end
    endcase
    note($sformatf("core reset in step %s with %0d %0d %0d %0d pairs outstanding", name,
                   outstanding[0], outstanding[1], outstanding[2], outstanding[3]));

    // Flits and returns wait at the ports from the first cycle after the reset.
    next = load_case("rc_b");
    core_reset_pulse(edges, 200 + 61 * when);
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 2 && old_returns[n].size() > 0; k++)
        inject(n, old_returns[n].pop_front());
    expect_queue.delete();
    pos_low_check = 1;
    start_step(next, r);
    offer_now();
    wait_running();
    before_arm = 0;
    for (int n = 0; n < 4; n++)
      before_arm += pending[n].size() + offering[n];
    wait_returns_idle();
    expect_stray("old returns before ARM");
    arm();
    for (int n = 0; n < 4; n++)
      if (old_returns[n].size() > 0)
        inject(n, old_returns[n].pop_front());
    wait_returns_idle();
    expect_stray("old returns after ARM");
    if (r.started)
      fail("position flit accepted with N_STREAM 0 after the reset");
    note($sformatf("%0d old returns before ARM, %0d in all, dropped", before_arm, stray_count));
    reg_wr(ADDR_STRAY, 32'h0000_0005);
    stray_bits &= 4'b1010;
    stray_count = 0;
    expect_stray("STRAY after clearing bits 0 and 2");
    reg_wr(ADDR_STRAY, 32'h0000_000A);
    stray_bits = 0;
    expect_stray("STRAY cleared");
    pos_low_check = 0;
    program_step(next);
    check_pass(r);
    wait_done(r);
  endtask

  task automatic run_reset_core();
    StepRun r;
    StepCase c;
    logic [31:0] value;
    bit ok;
    quiet_ports();
    ret_delay_min = 20;
    ret_delay_max = 70;
    ret_random_order = 1;
    initial_reset(0);
    arm();

    core_reset_midstep("rc_a", 1, RESET_MIN);
    core_reset_midstep("rc_c", 2, RESET_MIN + 3);
    pos_gap_pct = 60;
    core_reset_midstep("rc_d", 0, RESET_MIN + 1);
    pos_gap_pct = 0;

    // A stray return in mid-pass while force2 has nothing outstanding.
    c = load_case("rc_d");
    program_step(c);
    start_step(c, r);
    while (r.got[2] < c.tile_pairs[2] / 2)
      @(posedge clk_core);
    pair_mode[2] = 2;
    while (outstanding[2] != 0)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    inject(2, {9'd7, 7'd1, 32'h0100_0000, 32'h0000_0100, 32'h0000_0001});
    while (pending[2].size() > 0 || offering[2])
      @(posedge clk_core);
    pair_mode[2] = 0;
    if (r.first_drain_valid >= 0)
      fail("drain started in mid-pass");
    check_pass(r);
    expect_stray("stray in mid-pass");
    wait_done(r);
    expect_stray("stray after the drain");

    // A register port reset in mid-step leaves the step alone.
    c = load_case("rc_b");
    program_step(c);
    random_ports(1);
    start_step(c, r);
    while (r.got[0] + r.got[1] + r.got[2] + r.got[3] < c.pair_total / 2)
      @(posedge clk_core);
    fork
      begin
        reg_access(1, ADDR_CUTOFF, 32'h0000_1234, value, ok);
      end
      begin
        while (!reg_req)
          @(posedge clk_reg);
        repeat (3) @(posedge clk_reg);
        reg_reset_pulse(RESET_MIN, 1100);
      end
    join
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after the register reset");
    reg_rd(ADDR_CUTOFF, value);
    if (value != c.cutoff && value != 32'h1234)
      fail($sformatf("CUTOFF_SQ %h after an abandoned write of 1234 over %h", value, c.cutoff));
    shadow[ADDR_CUTOFF] = value;
    check_pass(r);
    wait_done(r);
    quiet_ports();
    run_step("rc_a", r);
  endtask

  // A register access cut by a register reset (0), a core reset (1) or both (2), `offset` cycles after the request.
  task automatic reset_in_transfer(input int which, input int offset, input bit write);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] result;
    bit ok;
    bit completed_before;
    value = 32'h2_0000 + 32'(offset * 37 + which * 1000);
    reg_rd(ADDR_CUTOFF, old_value);
    completed_before = 0;
    fork
      begin
        reg_access(write, write ? ADDR_CUTOFF : ADDR_ID, value, result, ok);
      end
      begin
        while (!reg_req)
          @(posedge clk_reg);
        if (which == 0) begin
          repeat (offset) @(posedge clk_reg);
          completed_before = !reg_busy;
          reg_reset_pulse(RESET_MIN, 1700);
        end else if (which == 1) begin
          repeat (offset) @(posedge clk_core);
          completed_before = !reg_busy;
          core_reset_pulse(RESET_MIN, 300);
        end else begin
          repeat (offset) @(posedge clk_reg);
          completed_before = !reg_busy;
          #(1100ps);
          rst_core_n <= 1'b0;
          rst_reg_n <= 1'b0;
          reg_req <= 1'b0;
          fork
            begin
              repeat (RESET_MIN) @(posedge clk_core);
              #(200ps);
              rst_core_n <= 1'b1;
            end
            begin
              repeat (RESET_MIN) @(posedge clk_reg);
              #(900ps);
              rst_reg_n <= 1'b1;
            end
          join
          reset_shadow();
        end
      end
    join

    // first access after the reset
    if (which == 1) begin
      if (!ok)
        fail($sformatf("register transfer abandoned by a core reset at cycle %0d", offset));
      else if (!write && result != ID_VALUE)
        fail($sformatf("ID read as %h across a core reset at cycle %0d", result, offset));
    end
    reg_rd(ADDR_CUTOFF, result);
    if (!write)
      value = which == 0 ? old_value : 0;
    if (which == 0) begin
      if (result != old_value && result != value)
        fail($sformatf("CUTOFF_SQ %h after a register reset at cycle %0d of a write of %h over %h",
                       result, offset, value, old_value));
      if (ok && result != value)
        fail($sformatf("CUTOFF_SQ %h after a completed write of %h", result, value));
    end else begin
      if (result != 0 && result != value)
        fail($sformatf("CUTOFF_SQ %h after a core reset at cycle %0d of a write of %h", result, offset, value));
      if (completed_before && result != 0)
        fail($sformatf("CUTOFF_SQ %h kept through a core reset", result));
    end
    shadow[ADDR_CUTOFF] = result;
    if (which != 0)
      wait_running();
  endtask

  task automatic run_reset_min();
    StepRun r;
    logic [31:0] value;
    longint start_reg;
    longint start_core;
    int reg_span;
    int core_span;

    // random start state, then both resets together at their minimum length
    rst_core_n <= 1'b1;
    rst_reg_n <= 1'b1;
    random_inputs = 1;
    repeat (60) @(posedge clk_core);
    #(123ps);
    rst_core_n <= 1'b0;
    rst_reg_n <= 1'b0;
    random_inputs = 0;
    pos_valid <= 0;
    drain_ready <= 0;
    pair_ready <= 0;
    ret_valid <= 0;
    reg_req <= 0;
    quiet_ports();
    initial_reset(0);
    reg_expect(ADDR_STATUS, 0, "STATUS after reset from a random state");
    reg_expect(ADDR_STRAY, 0, "STRAY after reset from a random state");
    arm();
    run_step("tiny", r);

    // core reset alone, then an access in the first cycle after it
    reg_wr(ADDR_LO_X + 8, 32'h1234);
    reg_wr(ADDR_HI_X, 32'h5678);
    core_reset_pulse(RESET_MIN, 150);
    pos_low_check = 1;
    inject(0, {9'd1, 7'd0, 96'd5});
    inject(3, {9'd2, 7'd1, 96'd6});
    offer_now();
    reg_expect(ADDR_CUTOFF, 0, "CUTOFF_SQ in the first cycle after a core reset");
    wait_running();
    wait_returns_idle();
    expect_stray("returns in the first cycle after a core reset");
    arm();
    pos_low_check = 0;
    reg_wr(ADDR_STRAY, 32'hF);
    stray_bits = 0;
    stray_count = 0;
    check_registers("after a core reset");
    reg_expect(ADDR_PASS, 0, "PASS_CYCLES after a core reset");
    run_step("tiny", r);

    // register reset alone, then an access in its first cycle
    reg_wr(ADDR_LO_X + 4, 32'h2345);
    shadow[ADDR_LO_X + 4] = 32'h2345;
    reg_reset_pulse(RESET_MIN, 333);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after a register reset");
    check_registers("after a register port reset");
    reg_expect(ADDR_PASS, r.pass_cycles, "PASS_CYCLES after a register port reset");
    check_status(PHASE_IDLE, "after a register port reset");

    // both, in either order
    fork
      core_reset_pulse(RESET_MIN, 50);
      begin
        #(3ns);
        reg_reset_pulse(RESET_MIN, 10);
      end
    join
    wait_running();
    reg_expect(ADDR_ID, ID_VALUE, "ID after core then register reset");
    fork
      reg_reset_pulse(RESET_MIN, 10);
      begin
        #(9ns);
        core_reset_pulse(RESET_MIN, 50);
      end
    join
    wait_running();
    reg_expect(ADDR_STATUS, 0, "STATUS after register then core reset");

    // length of one transfer in each clock
    start_reg = reg_cycle;
    start_core = core_cycle;
    reg_rd(ADDR_ID, value);
    reg_span = int'(reg_cycle - start_reg) + 2;
    core_span = int'(core_cycle - start_core) + 4;
    note($sformatf("one read takes %0d clk_reg or %0d clk_core cycles", reg_span, core_span));

    for (int offset = 0; offset <= reg_span; offset++)
      reset_in_transfer(0, offset, 1);
    for (int offset = 0; offset <= core_span; offset++)
      reset_in_transfer(1, offset, offset % 2 == 0);
    for (int offset = 0; offset <= reg_span; offset++)
      reset_in_transfer(2, offset, 1);

    arm();
    run_step("tiny", r);
  endtask

  endclass

  // -------------------------------------------------------------------------
  // set-up

  function automatic int name_hash(string text);
    int value;
    value = 17;
    for (int i = 0; i < text.len(); i++)
      value = value * 31 + int'(text[i]);
    return value & 32'h7FFF_FFFF;
  endfunction

  initial begin : main
    int period_ps;
    Bench bench;
    errors = 0;
    core_cycle = 0;
    reg_cycle = 0;
    core_rise_time = 0;
    reg_rise_time = 0;
    reg_fall_time = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    core_judge = 0;
    reg_judge = 0;
    random_inputs = 0;
    next_tag = 0;
    pos_offering = 0;
    pos_gap_pct = 0;
    pos_pause = 0;
    pos_low_check = 0;
    garbage_when_idle = 0;
    for (int n = 0; n < 4; n++) begin
      pair_mode[n] = 0;
      pair_pct[n] = 100;
      pair_hold[n] = 0;
      pair_level[n] = 1;
      outstanding[n] = 0;
      offering[n] = 0;
      pair_prev_valid[n] = 0;
      pair_prev_xfer[n] = 0;
      pair_prev_data[n] = 0;
      home_hits[n] = 0;
      import_same[n] = 0;
      import_cross[n] = 0;
      duty_ready[n] = 0;
    end
    ret_delay_min = 16;
    ret_delay_max = 16;
    ret_random_order = 0;
    ret_gap_pct = 0;
    ret_hold_all = 0;
    last_xfer_cycle = 0;
    stray_count = 0;
    stray_bits = 0;
    drain_mode = 0;
    drain_pct = 100;
    drain_hold = 0;
    drain_level = 1;
    drain_prev_valid = 0;
    drain_prev_xfer = 0;
    drain_prev_data = 0;
    duty_window = 0;
    duty_cycles = 0;
    reg_busy = 0;
    reg_delay_max = 0;
    reg_last_end = -10;
    reg_ack_prev = 0;
    reg_req_prev = 0;
    reg_read_prev = 0;
    reg_rdata_prev = 0;
    bench_armed = 0;
    reg_latency_max = 0;

    clk_core = 0;
    clk_reg = 0;
    rst_core_n <= 0;
    rst_reg_n <= 0;
    pos_valid <= 0;
    pos_data <= 0;
    drain_ready <= 0;
    pair_ready <= 0;
    ret_valid <= 0;
    for (int n = 0; n < 4; n++)
      ret_data[n] <= 0;
    reg_req <= 0;
    reg_write <= 0;
    reg_addr <= 0;
    reg_wdata <= 0;
    scan_en <= 0;
    test_mode <= 0;
    scan_in <= 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    // clk_reg starts at a phase of the run's own, never a whole number of core periods.
    reg_phase_ps = 211 + (name_hash(test_name) + seed * 7919) % 3700;
    if (reg_phase_ps % period_ps == 0)
      reg_phase_ps += 13;
    case (test_name)
      "counts": watchdog_cycles = 200000;
      "registers", "backpressure": watchdog_cycles = 100000;
      default: watchdog_cycles = 70000;
    endcase
    last_progress = 0;
    $display("test %s seed %0d clk_core %0d ps clk_reg 4000 ps phase %0d ps LANES %0d",
             test_name, seed, period_ps, reg_phase_ps, LANES);

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    bench = new;
    case (test_name)
      "workload": bench.run_workload();
      "dense": bench.run_dense();
      "bypass": bench.run_bypass();
      "backpressure": bench.run_backpressure();
      "registers": bench.run_regs();
      "geometry": bench.run_geometry();
      "counts": bench.run_counts();
      "drain_race": bench.run_drain_race();
      "reset_core": bench.run_reset_core();
      "reset_min": bench.run_reset_min();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk_core);
    finish_run();
  end

endmodule
