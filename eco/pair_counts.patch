diff --git a/rtl/pau_top.sv b/rtl/pau_top.sv
index 2b7fefa..2d473ef 100644
--- a/rtl/pau_top.sv
+++ b/rtl/pau_top.sv
@@ -106,6 +106,7 @@ module pau_top (
   logic         drain_clear;
   logic         transfer_seen;
   logic         drain_done;
+  logic         step_begun;
   logic [31:0]  pass_cycles;
 
   // load, match and broadcast
@@ -169,6 +170,7 @@ module pau_top (
   logic [3:0]         stray;
   logic [3:0]         returned;
   logic [3:0]         force_idle;
+  logic [3:0][16:0]   pair_count;
 
   // import banks and drain
   logic         bank_read;
@@ -247,6 +249,7 @@ module pau_top (
     .phase             (phase),
     .pass_cycles       (pass_cycles),
     .stray             (stray),
+    .pair_count        (pair_count),
     .start             (start_write),
     .armed             (armed),
     .n_stream          (n_stream),
@@ -295,6 +298,7 @@ module pau_top (
     .config_word    (config_word),
     .match_enable   (match_enable),
     .drain_begin    (drain_begin),
+    .step_begun     (step_begun),
     .load_busy      (load_busy),
     .match_done     (match_done),
     .sweep_seen     (|sweep_busy_seen),
@@ -454,6 +458,14 @@ module pau_top (
       .empty            (pair_empty[n])
     );
 
+    pau_top_count u_count (
+      .clk        (clk_core),
+      .rst        (core_rst[RESET_PORT + n]),
+      .step_begun (step_begun),
+      .sent       (pair_sent[n]),
+      .count      (pair_count[n])
+    );
+
     pau_top_force #(
       .EXTRA_STAGES (FORCE_STAGES)
     ) u_force (
diff --git a/rtl/pau_top_count.sv b/rtl/pau_top_count.sv
new file mode 100644
index 0000000..417ddb1
--- /dev/null
+++ b/rtl/pau_top_count.sv
@@ -0,0 +1,23 @@
+// Pair count of one port. It counts the registered handovers of its pair port and starts
+// again from the handover of the step start's cycle, so the count stands two cycles behind
+// the port and a step start clears it two cycles after the start. The handover only selects
+// the incremented count, as it comes from the port's pair buffer across the block.
+module pau_top_count (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        step_begun,
+  input  logic        sent,
+  output logic [16:0] count
+);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= '0;
+    end else if (step_begun) begin
+      count <= 17'(sent);
+    end else if (sent) begin
+      count <= count + 17'd1;
+    end
+  end
+
+endmodule
diff --git a/rtl/pau_top_regs.sv b/rtl/pau_top_regs.sv
index 8ca168a..80df678 100644
--- a/rtl/pau_top_regs.sv
+++ b/rtl/pau_top_regs.sv
@@ -16,6 +16,7 @@ module pau_top_regs (
   input  logic [1:0]  phase,
   input  logic [31:0] pass_cycles,
   input  logic [3:0]  stray,
+  input  logic [3:0][16:0] pair_count,
   output logic        start,
   output logic        armed,
   output logic [9:0]  n_stream,
@@ -44,6 +45,10 @@ module pau_top_regs (
   localparam logic [15:0] ADDR_HI_Z        = 16'h0038;
   localparam logic [15:0] ADDR_PASS_CYCLES = 16'h0040;
   localparam logic [15:0] ADDR_STRAY       = 16'h0044;
+  localparam logic [15:0] ADDR_PAIRS0      = 16'h0050;
+  localparam logic [15:0] ADDR_PAIRS1      = 16'h0054;
+  localparam logic [15:0] ADDR_PAIRS2      = 16'h0058;
+  localparam logic [15:0] ADDR_PAIRS3      = 16'h005C;
 
   localparam logic [31:0] ID_VALUE = 32'h5041_5501;
   localparam logic [20:0] HI_RESET = 21'h10_0000;
@@ -66,6 +71,7 @@ module pau_top_regs (
   logic [16:0] stray_sum;
   logic [15:0] stray_base;
   logic [3:0]  stray_kept;
+  logic [16:0] pairs [4];
 
   pau_sync #(
     .WIDTH (1)
@@ -184,6 +190,9 @@ module pau_top_regs (
   end
 
   // read data
+  // Icarus takes no constant select of a packed array inside always_comb.
+  assign pairs = '{pair_count[0], pair_count[1], pair_count[2], pair_count[3]};
+
   always_comb begin
     case (command_addr)
       ADDR_ID:          read_value = ID_VALUE;
@@ -199,6 +208,10 @@ module pau_top_regs (
       ADDR_HI_Z:        read_value = {11'd0, hi_z};
       ADDR_PASS_CYCLES: read_value = pass_cycles;
       ADDR_STRAY:       read_value = {stray_count, 12'd0, stray_flags};
+      ADDR_PAIRS0:      read_value = {15'd0, pairs[0]};
+      ADDR_PAIRS1:      read_value = {15'd0, pairs[1]};
+      ADDR_PAIRS2:      read_value = {15'd0, pairs[2]};
+      ADDR_PAIRS3:      read_value = {15'd0, pairs[3]};
       default:          read_value = 32'd0;
     endcase
   end
diff --git a/rtl/pau_top_step.sv b/rtl/pau_top_step.sv
index 24f803c..abb3fd3 100644
--- a/rtl/pau_top_step.sv
+++ b/rtl/pau_top_step.sv
@@ -33,6 +33,7 @@ module pau_top_step (
   output logic         config_word,
   output logic         match_enable,
   output logic         drain_begin,
+  output logic         step_begun,
   input  logic         load_busy,
   input  logic         match_done,
   input  logic         sweep_seen,
@@ -175,6 +176,7 @@ module pau_top_step (
 
   // CONFIG words one and two cycles after the start
   assign config_valid = config_step != 2'd0;
+  assign step_begun = config_step[0];
   assign config_word = config_step[1];
   assign match_enable = (phase == PHASE_MATCH) & ~load_busy & ~config_valid;
 
diff --git a/tb/pau_tb.sv b/tb/pau_tb.sv
index a233dcf..ffd3897 100644
--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -14,6 +14,7 @@ module pau_tb;
   localparam logic [15:0] ADDR_HI_X = 16'h0030;
   localparam logic [15:0] ADDR_PASS = 16'h0040;
   localparam logic [15:0] ADDR_STRAY = 16'h0044;
+  localparam logic [15:0] ADDR_PAIRS = 16'h0050;
 
   localparam logic [31:0] ID_VALUE = 32'h5041_5501;
   localparam logic [31:0] CONTROL_START = 32'h1;
@@ -143,6 +144,7 @@ module pau_tb;
     longint first_drain;
     longint last_drain;
     int pass_cycles;
+    longint base [4];
 
     function new(StepCase from, int number);
       c = from;
@@ -153,6 +155,7 @@ module pau_tb;
       flits_in = 0;
       drain_index = 0;
       foreach (got[n]) got[n] = 0;
+      foreach (base[n]) base[n] = 0;
       first_pos = -1;
       last_pos = -1;
       first_drain_valid = -1;
@@ -276,6 +279,32 @@ module pau_tb;
   bit bench_armed = 0;
   int reg_latency_max = 0;
 
+  // pair counters
+  longint port_total [4];
+  longint port_lagged [4][3];
+  StepRun count_owner;
+  StepRun count_previous;
+  int count_epoch = 0;
+  longint count_start_cycle = 0;
+  bit count_probe = 0;
+  longint pair_pulse [4];
+  longint last_handover [4];
+  int raise_phase_min = 0;
+  int raise_phase_max = 0;
+  int count_reads = 0;
+  int count_reads_crossed = 0;
+
+  // counter state at the last request and acknowledge
+  int request_epoch = 0;
+  longint request_cycle = 0;
+  StepRun request_owner;
+  StepRun request_previous;
+  longint request_lagged [4];
+  int ack_epoch = 0;
+  longint ack_cycle = 0;
+  StepRun ack_owner;
+  longint ack_total [4];
+
   // -------------------------------------------------------------------------
   // reporting
 
@@ -313,6 +342,7 @@ module pau_tb;
     $display("bypass distances home %0d/%0d/%0d, import same port %0d/%0d/%0d, import across ports %0d/%0d/%0d/%0d",
              home_hits[1], home_hits[2], home_hits[3], import_same[1], import_same[2], import_same[3],
              import_cross[0], import_cross[1], import_cross[2], import_cross[3]);
+    $display("pair counter reads %0d, %0d of them across a step start or core reset", count_reads, count_reads_crossed);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -445,6 +475,79 @@ module pau_tb;
     stray_count = 0;
     stray_bits = 0;
     bench_armed = 0;
+    if (core_reset_edges == 1) begin
+      count_previous = count_owner;
+      count_epoch++;
+      count_start_cycle = core_cycle;
+    end
+    count_owner = null;
+  endfunction
+
+  function automatic void count_start(StepRun r);
+    count_previous = count_owner;
+    count_owner = r;
+    foreach (r.base[n])
+      r.base[n] = port_total[n];
+    count_epoch++;
+    count_start_cycle = core_cycle;
+  endfunction
+
+  function automatic longint count_of(StepRun r, int n, longint total);
+    if (r == null)
+      return 0;
+    return total - r.base[n];
+  endfunction
+
+  function automatic void note_request();
+    request_epoch = count_epoch;
+    request_cycle = core_cycle;
+    request_owner = count_owner;
+    request_previous = count_previous;
+    foreach (request_lagged[n])
+      request_lagged[n] = port_lagged[n][2];
+  endfunction
+
+  function automatic void note_ack();
+    ack_epoch = count_epoch;
+    ack_cycle = core_cycle;
+    ack_owner = count_owner;
+    foreach (ack_total[n])
+      ack_total[n] = port_total[n];
+  endfunction
+
+  // The counter holds the handovers up to two cycles back, so the low bound is taken two edges before the request.
+  function automatic bit count_fits(int n, longint value, output string range);
+    longint low;
+    longint high;
+    count_reads++;
+    if (request_epoch == ack_epoch && request_cycle >= count_start_cycle + 2) begin
+      low = count_of(request_owner, n, request_lagged[n]);
+      high = count_of(ack_owner, n, ack_total[n]);
+      range = $sformatf("%0d to %0d", low, high);
+      return value >= low && value <= high;
+    end
+
+    // A step start or core reset in the window: the count before it, 0, or the count after it.
+    count_reads_crossed++;
+    high = count_of(ack_owner, n, ack_total[n]);
+    range = $sformatf("0 to %0d", high);
+    if (value <= high)
+      return 1;
+    if (request_owner != null) begin
+      low = count_of(request_owner, n, request_lagged[n]);
+      high = count_of(request_owner, n, ack_total[n]);
+      range = {range, $sformatf(" or %0d to %0d", low, high)};
+      if (value >= low && value <= high)
+        return 1;
+    end
+    if (request_previous != null) begin
+      low = count_of(request_previous, n, request_lagged[n]);
+      high = count_of(request_previous, n, ack_total[n]);
+      range = {range, $sformatf(" or %0d to %0d", low, high)};
+      if (value >= low && value <= high)
+        return 1;
+    end
+    return 0;
   endfunction
 
   function automatic void pos_accepted(logic [127:0] data);
@@ -461,6 +564,8 @@ module pau_tb;
     if (r.flits_in == 0) begin
       r.first_pos = core_cycle;
       r.started = 1;
+      if (!r.by_start)
+        count_start(r);
     end
     r.flits_in++;
     if (r.flits_in == r.c.flit_count)
@@ -699,6 +804,8 @@ module pau_tb;
           if (!pair_valid[n] || pair_data[n] != pair_prev_data[n])
             fail($sformatf("pair%0d_valid or data changed before the transfer", n));
         if (xfer) begin
+          port_total[n]++;
+          last_handover[n] = core_cycle;
           if (late_reset)
             fail($sformatf("pair%0d transfer while rst_core_n is low", n));
           else if (in_reset)
@@ -745,6 +852,12 @@ module pau_tb;
       end
     end
 
+    for (int n = 0; n < 4; n++) begin
+      port_lagged[n][2] = port_lagged[n][1];
+      port_lagged[n][1] = port_lagged[n][0];
+      port_lagged[n][0] = port_total[n];
+    end
+
     if (in_reset)
       core_reset_cleanup();
 
@@ -771,6 +884,8 @@ module pau_tb;
         else if (garbage_when_idle)
           ret_data[n] <= {16'($urandom), $urandom, $urandom, $urandom};
         level = next_level(pair_mode[n], pair_pct[n], pair_hold[n], pair_level[n]);
+        if (pair_pulse[n] == core_cycle + 1)
+          level = 1;
         pair_ready[n] <= level;
       end
       level = next_level(drain_mode, drain_pct, drain_hold, drain_level);
@@ -876,11 +991,15 @@ module pau_tb;
       @(negedge clk_reg);
     while (!rst_reg_n)
       @(negedge clk_reg);
+    while (raise_phase_max > 0 && !(($realtime - core_rise_time) * 1000.0 >= raise_phase_min &&
+                                    ($realtime - core_rise_time) * 1000.0 < raise_phase_max))
+      @(negedge clk_reg);
     reg_write <= write;
     reg_addr <= addr;
     reg_wdata <= write ? wdata : $urandom;
     reg_req <= 1'b1;
     start = reg_cycle;
+    note_request();
 
     waited = 0;
     do begin
@@ -898,6 +1017,7 @@ module pau_tb;
         return;
       end
     end while (!reg_ack);
+    note_ack();
     rdata = reg_rdata;
     if (reg_cycle - start > reg_latency_max)
       reg_latency_max = int'(reg_cycle - start);
@@ -1041,23 +1161,34 @@ module pau_tb;
     set_reg(ADDR_N_STREAM, c.n_stream);
   endtask
 
-  // Queues a step's flits behind whatever is queued, or writes START once the block is idle.
-  task automatic start_step(input StepCase c, output StepRun r);
+  function automatic StepRun new_step(StepCase c);
+    StepRun r;
     r = new(c, next_tag);
     next_tag++;
     run_log.push_back(r);
     expect_queue.push_back(r);
-    if (c.flit_count > 0) begin
-      foreach (c.flits[i]) begin
-        pos_queue.push_back(c.flits[i]);
-        pos_owner.push_back(r);
-      end
-    end else begin
+    return r;
+  endfunction
+
+  function automatic void queue_flits(StepRun r, int first, int count);
+    for (int i = first; i < first + count; i++) begin
+      pos_queue.push_back(r.c.flits[i]);
+      pos_owner.push_back(r);
+    end
+  endfunction
+
+  // Queues a step's flits behind whatever is queued, or writes START once the block is idle.
+  task automatic start_step(input StepCase c, output StepRun r);
+    r = new_step(c);
+    if (c.flit_count > 0)
+      queue_flits(r, 0, c.flit_count);
+    else begin
       r.by_start = 1;
       while (expect_queue.size() > 0 && expect_queue[0] != r)
         @(posedge clk_core);
       repeat (2) @(posedge clk_core);
       r.started = 1;
+      count_start(r);
       reg_wr(ADDR_CONTROL, CONTROL_START);
     end
   endtask
@@ -1093,6 +1224,73 @@ module pau_tb;
         finish_run();
       end
     end
+    if (expect_queue.size() > 0)
+      fail($sformatf("bench: step %s ended with the next step queued, so its counts cannot be read in IDLE", r.c.name));
+    else
+      expect_counts(r, "after the drain");
+  endtask
+
+  // -------------------------------------------------------------------------
+  // pair counters
+
+  task automatic read_pairs(input int n, input string what, output logic [31:0] value, output bit ok);
+    string range;
+    reg_access(0, ADDR_PAIRS + 16'(4 * n), 0, value, ok);
+    if (!ok)
+      return;
+    if (value[31:17] != 0)
+      fail($sformatf("%s: PAIRS%0d reads %h, bits 31:17 not 0", what, n, value));
+    if (!count_fits(n, longint'(value[16:0]), range))
+      fail($sformatf("%s: PAIRS%0d reads %0d, while %s pairs were handed over between request and acknowledge",
+                     what, n, value[16:0], range));
+  endtask
+
+  // Each count against the model and against the handovers that the bench saw.
+  task automatic expect_counts(input StepRun r, input string what);
+    logic [31:0] value;
+    bit ok;
+    longint handed;
+    for (int n = 0; n < 4; n++) begin
+      read_pairs(n, {"step ", r.c.name, " ", what}, value, ok);
+      if (!ok) begin
+        fail($sformatf("step %s %s: read of PAIRS%0d did not complete", r.c.name, what, n));
+        continue;
+      end
+      if (ack_owner != r || request_owner != r || ack_epoch != request_epoch)
+        fail($sformatf("bench: step %s %s: PAIRS%0d read while another step started", r.c.name, what, n));
+      handed = count_of(r, n, port_total[n]);
+      if (value[16:0] != 17'(r.c.tile_pairs[n]))
+        fail($sformatf("step %s %s: PAIRS%0d reads %0d, model %0d", r.c.name, what, n, value[16:0], r.c.tile_pairs[n]));
+      if (longint'(value[16:0]) != handed)
+        fail($sformatf("step %s %s: PAIRS%0d reads %0d, %0d handed over on pair%0d", r.c.name, what, n,
+                       value[16:0], handed, n));
+    end
+  endtask
+
+  task automatic expect_counts_zero(input string what);
+    logic [31:0] value;
+    bit ok;
+    for (int n = 0; n < 4; n++) begin
+      read_pairs(n, what, value, ok);
+      if (!ok)
+        fail($sformatf("%s: read of PAIRS%0d did not complete", what, n));
+      else if (value != 0)
+        fail($sformatf("%s: PAIRS%0d reads %h, expected 0", what, n, value));
+    end
+  endtask
+
+  // Reads all four counters at random times while count_probe is set.
+  task automatic probe_counts();
+    logic [31:0] value;
+    bit ok;
+    int first;
+    forever begin
+      wait (count_probe);
+      repeat ($urandom_range(300, 30)) @(posedge clk_core);
+      first = $urandom_range(3);
+      for (int k = 0; k < 4 && count_probe; k++)
+        read_pairs((first + k) % 4, "probe", value, ok);
+    end
   endtask
 
   // Reads PASS_CYCLES while the step drains, before a next step can overwrite it.
@@ -1369,6 +1567,7 @@ module pau_tb;
     random_ports(seed);
     initial_reset(1);
     arm();
+    count_probe = 1;
 
     // Settings for the next step are written while the current one runs.
     c = load_case(names[0]);
@@ -1381,6 +1580,16 @@ module pau_tb;
       c = load_case(names[i]);
       program_step(c);
       check_pass(r);
+
+      // Every other step is queued only after the one before has ended and its counts were read in IDLE.
+      // The others wait at the port through the drain, so the counts are read in the drain.
+      if (i % 2)
+        wait_done(r);
+      else begin
+        count_probe = 0;
+        expect_counts(r, "in its drain");
+        count_probe = 1;
+      end
       start_step(c, r);
       runs.push_back(r);
     end
@@ -1425,8 +1634,10 @@ module pau_tb;
     StepRun r;
     StepRun next;
     StepCase c;
+    bit ok;
     logic [31:0] value;
     logic [15:0] unlisted [$];
+    logic [15:0] beside [$];
     quiet_ports();
     initial_reset(0);
 
@@ -1443,6 +1654,7 @@ module pau_tb;
     end
     reg_expect(ADDR_PASS, 0, "PASS_CYCLES reset");
     reg_expect(ADDR_STRAY, 0, "STRAY reset");
+    expect_counts_zero("PAIRS reset");
 
     // field widths, read-only registers and unlisted addresses
     reg_wr(ADDR_N_STREAM, 32'hFFFF_FFFF);
@@ -1461,6 +1673,14 @@ module pau_tb;
     reg_expect(ADDR_PASS, 0, "PASS_CYCLES after a write");
     reg_wr(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_expect(ADDR_STATUS, 0, "STATUS after a write");
+    for (int n = 0; n < 4; n++)
+      reg_wr(ADDR_PAIRS + 16'(4 * n), 32'hFFFF_FFFF);
+    expect_counts_zero("PAIRS after a write");
+    beside = '{16'h0051, 16'h0052, 16'h0053, 16'h005E, 16'h0060};
+    foreach (beside[i]) begin
+      reg_wr(beside[i], 32'hFFFF_FFFF);
+      reg_expect(beside[i], 0, "address beside the pair counters");
+    end
     unlisted = '{16'h000C, 16'h001C, 16'h002C, 16'h003C, 16'h0048, 16'h004C, 16'h0080, 16'h0100, 16'h8010, 16'hFFFC};
     foreach (unlisted[i]) begin
       reg_wr(unlisted[i], 32'hFFFF_FFFF);
@@ -1516,6 +1736,8 @@ module pau_tb;
     program_step(c);
     reg_wr(ADDR_CONTROL, CONTROL_START);
     check_status(PHASE_MATCH, "after START in MATCH");
+    for (int n = 0; n < 4; n++)
+      read_pairs(n, "after START in MATCH", value, ok);
     drain_mode = 2;
     ret_hold_all = 0;
     release_all();
@@ -1523,6 +1745,7 @@ module pau_tb;
     check_status(PHASE_DRAIN, "in DRAIN");
     reg_wr(ADDR_CONTROL, CONTROL_START | CONTROL_ARM);
     check_status(PHASE_DRAIN, "after START and ARM in DRAIN");
+    expect_counts(r, "after START in DRAIN");
     check_pass(r);
     drain_mode = 0;
     wait_done(r);
@@ -1581,6 +1804,141 @@ module pau_tb;
     expect_stray("count cleared by a write of 0");
 
     run_step("reg_a", r);
+
+    // START clears the counts, which stay readable until then
+    c = load_case("reg_c");
+    program_step(c);
+    expect_counts(r, "in IDLE with N_STREAM set");
+    next = new_step(c);
+    next.by_start = 1;
+    next.started = 1;
+    count_start(next);
+    reg_wr(ADDR_CONTROL, CONTROL_START);
+    expect_counts_zero("after START");
+    check_status(PHASE_LOAD, "after START with N_STREAM set");
+    queue_flits(next, 0, c.flit_count);
+    check_pass(next);
+    wait_done(next);
+
+    counter_timing();
+  endtask
+
+  function automatic string distances(longint values [$]);
+    string text;
+    text = "";
+    foreach (values[i])
+      text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
+    return text;
+  endfunction
+
+  // Distances from an aligned request to a handover or a step start, and what the read returned.
+  task automatic counter_timing();
+    StepRun r;
+    StepRun next;
+    StepCase c;
+    logic [31:0] value;
+    bit ok;
+    int port;
+    longint earlier;
+    longint distance;
+    longint included [$];
+    longint left_out [$];
+    longint seen_start [$];
+    longint missed_start [$];
+
+    // Requests are raised at one phase to clk_core, so the core performs each read the same number of cycles after it.
+    raise_phase_min = (core_low_ps + core_high_ps) / 3;
+    raise_phase_max = raise_phase_min + 100;
+
+    // one handover on a held port, 3 to 12 cycles after the request
+    c = load_case("rc_a");
+    program_step(c);
+    port = 1;
+    pair_mode[port] = 2;
+    start_step(c, r);
+    for (int offset = 2; offset <= 11; offset++) begin
+      while (!pair_valid[port])
+        @(posedge clk_core);
+      earlier = count_of(r, port, port_total[port]);
+      fork
+        read_pairs(port, "aligned read around a handover", value, ok);
+        begin
+          while (!reg_req)
+            @(posedge clk_core);
+          pair_pulse[port] = core_cycle + offset;
+        end
+      join
+      distance = last_handover[port] - request_cycle;
+      if (!ok)
+        fail("aligned read around a handover did not complete");
+      else if (last_handover[port] != pair_pulse[port])
+        fail($sformatf("bench: no handover on pair%0d in cycle %0d", port, pair_pulse[port]));
+      else if (longint'(value) == earlier + 1)
+        included.push_back(distance);
+      else if (longint'(value) == earlier)
+        left_out.push_back(distance);
+      else
+        fail($sformatf("PAIRS%0d reads %0d around one handover, %0d before it", port, value, earlier));
+    end
+    pair_mode[port] = 0;
+    check_pass(r);
+    wait_done(r);
+
+    // The source offers only the first flit until the read is done, so the new step counts no pair before it.
+    run_step("tiny", r);
+    c = r.c;
+    for (int offset = 0; offset <= 14; offset++) begin
+      port = offset % 4;
+      next = new_step(c);
+      fork
+        read_pairs(port, "aligned read around a step start", value, ok);
+        begin
+          while (!reg_req)
+            @(posedge clk_core);
+          repeat (offset) @(posedge clk_core);
+          queue_flits(next, 0, 1);
+        end
+      join
+      while (!next.started)
+        @(posedge clk_core);
+      distance = next.first_pos - request_cycle;
+      if (!ok)
+        fail("aligned read around a step start did not complete");
+      else if (value == 32'(c.tile_pairs[port]))
+        missed_start.push_back(distance);
+      else if (value == 0)
+        seen_start.push_back(distance);
+      else
+        fail($sformatf("PAIRS%0d reads %0d around a step start, neither %0d nor 0", port, value, c.tile_pairs[port]));
+      read_pairs(port, "in LOAD after the first flit", value, ok);
+      if (value != 0)
+        fail($sformatf("PAIRS%0d reads %0d in LOAD after the first flit", port, value));
+      queue_flits(next, 1, c.flit_count - 1);
+      check_pass(next);
+      wait_done(next);
+    end
+    raise_phase_max = 0;
+
+    // Both must turn at the same distance, two cycles before the core performs the read.
+    included.sort();
+    left_out.sort();
+    seen_start.sort();
+    missed_start.sort();
+    note($sformatf("aligned reads: handovers included at %s and left out at %s cycles after the request, step starts seen at %s and missed at %s",
+                   distances(included), distances(left_out), distances(seen_start), distances(missed_start)));
+    if (included.size() == 0 || left_out.size() == 0 || seen_start.size() == 0 || missed_start.size() == 0)
+      fail("aligned reads did not show both outcomes for handovers and for step starts");
+    else begin
+      if (included[$] >= left_out[0])
+        fail($sformatf("aligned reads include a handover %0d cycles after the request and leave out one %0d cycles after it",
+                       included[$], left_out[0]));
+      if (seen_start[$] >= missed_start[0])
+        fail($sformatf("aligned reads see a step start %0d cycles after the request and miss one %0d cycles after it",
+                       seen_start[$], missed_start[0]));
+      if (included[$] != seen_start[$] || left_out[0] != missed_start[0])
+        fail($sformatf("aligned reads include handovers up to %0d cycles after the request but see step starts up to %0d",
+                       included[$], seen_start[$]));
+    end
   endtask
 
   task automatic run_geometry();
@@ -1624,6 +1982,7 @@ module pau_tb;
   endtask
 
   task automatic run_counts();
+    StepRun r;
     quiet_ports();
     ret_delay_min = 2;
     ret_delay_max = 20;
@@ -1661,6 +2020,10 @@ module pau_tb;
     count_step(1, 0);
     count_step(4, 4);
     count_step(512, 1);
+
+    // Returns go in order here, because a random pick scans a queue that grows to thousands.
+    ret_random_order = 0;
+    run_step("pairs_full", r);
   endtask
 
   // The last returns of a step reach home atom 0 and streamed atom 0 just before the drain could start.
@@ -1736,6 +2099,7 @@ module pau_tb;
     pos_low_check = 1;
     start_step(next, r);
     offer_now();
+    expect_counts_zero("first access after a core reset in mid-step");
     wait_running();
     before_arm = 0;
     for (int n = 0; n < 4; n++)
@@ -1758,6 +2122,7 @@ module pau_tb;
     reg_wr(ADDR_STRAY, 32'h0000_000A);
     stray_bits = 0;
     expect_stray("STRAY cleared");
+    expect_counts_zero("armed, before the next step");
     pos_low_check = 0;
     program_step(next);
     check_pass(r);
@@ -1828,7 +2193,78 @@ module pau_tb;
     shadow[ADDR_CUTOFF] = value;
     check_pass(r);
     wait_done(r);
+
+    // A register port reset alone in mid-step cuts a counter read and leaves the counts going on.
+    c = load_case("rc_d");
+    program_step(c);
+    random_ports(2);
+    count_probe = 1;
+    start_step(c, r);
+    while (r.got[0] + r.got[1] + r.got[2] + r.got[3] < c.pair_total / 2)
+      @(posedge clk_core);
+    count_probe = 0;
+    reg_delay_max = 0;
+    fork
+      read_pairs(1, "read cut by a register port reset", value, ok);
+      begin
+        while (!(reg_req && reg_addr == ADDR_PAIRS + 4))
+          @(posedge clk_reg);
+        repeat (2) @(posedge clk_reg);
+        reg_reset_pulse(RESET_MIN, 700);
+      end
+    join
+    if (ok)
+      fail("a read cut by a register port reset was acknowledged");
+    for (int n = 0; n < 4; n++) begin
+      read_pairs(n, "first accesses after a register port reset in mid-step", value, ok);
+      if (!ok)
+        fail($sformatf("read of PAIRS%0d after a register port reset did not complete", n));
+    end
+    if (r.first_drain_valid >= 0)
+      fail("bench: the step reached its drain before the reads after the register port reset");
+    random_ports(2);
+    count_probe = 1;
+    check_pass(r);
+    count_probe = 0;
+    wait_done(r);
+
+    // A counter read in progress across a core reset in mid-step is performed after it and reads 0,
+    // or before it and reads the count then.
+    c = load_case("rc_a");
+    program_step(c);
+    start_step(c, r);
+    while (r.got[0] + r.got[1] + r.got[2] + r.got[3] < c.pair_total / 3)
+      @(posedge clk_core);
+    reg_delay_max = 0;
+    fork
+      read_pairs(2, "read across a core reset", value, ok);
+      begin
+        while (!(reg_req && reg_addr == ADDR_PAIRS + 8))
+          @(posedge clk_core);
+        core_reset_pulse(RESET_MIN, 100);
+      end
+    join
+    if (!ok)
+      fail("a read across a core reset did not complete");
+    note($sformatf("PAIRS2 read across a core reset in mid-step: %0d", value));
+    wait_running();
+    arm();
     quiet_ports();
+    run_step("tiny", r);
+
+    // A read raised while the core is in reset reads 0.
+    fork
+      core_reset_pulse(RESET_MIN + 6, 300);
+      begin
+        while (core_reset_edges < 3)
+          @(posedge clk_core);
+        read_pairs(3, "read raised during a core reset", value, ok);
+        if (!ok || value != 0)
+          fail($sformatf("PAIRS3 read raised during a core reset: %h, completed %0d", value, ok));
+      end
+    join
+    wait_running();
+    arm();
     run_step("rc_a", r);
   endtask
 
@@ -1967,6 +2403,13 @@ module pau_tb;
     reg_expect(ADDR_PASS, r.pass_cycles, "PASS_CYCLES after a register port reset");
     check_status(PHASE_IDLE, "after a register port reset");
 
+    // counts of the last step across each reset alone in IDLE, read in the first cycle after it
+    reg_reset_pulse(RESET_MIN, 555);
+    expect_counts(r, "first access after a register port reset");
+    core_reset_pulse(RESET_MIN, 250);
+    expect_counts_zero("first access after a core reset in IDLE");
+    wait_running();
+
     // both, in either order
     fork
       core_reset_pulse(RESET_MIN, 50);
@@ -2080,6 +2523,31 @@ module pau_tb;
     reg_rdata_prev = 0;
     bench_armed = 0;
     reg_latency_max = 0;
+    for (int n = 0; n < 4; n++) begin
+      port_total[n] = 0;
+      for (int k = 0; k < 3; k++)
+        port_lagged[n][k] = 0;
+      request_lagged[n] = 0;
+      ack_total[n] = 0;
+      pair_pulse[n] = -1;
+      last_handover[n] = -1;
+    end
+    count_owner = null;
+    count_previous = null;
+    count_epoch = 0;
+    count_start_cycle = 0;
+    count_probe = 0;
+    raise_phase_min = 0;
+    raise_phase_max = 0;
+    count_reads = 0;
+    count_reads_crossed = 0;
+    request_epoch = 0;
+    request_cycle = 0;
+    request_owner = null;
+    request_previous = null;
+    ack_epoch = 0;
+    ack_cycle = 0;
+    ack_owner = null;
 
     clk_core = 0;
     clk_reg = 0;
@@ -2129,6 +2597,9 @@ module pau_tb;
     join_none
 
     bench = new;
+    fork
+      bench.probe_counts();
+    join_none
     case (test_name)
       "workload": bench.run_workload();
       "dense": bench.run_dense();
