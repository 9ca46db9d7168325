diff --git a/rtl/pau_top_reg_port.sv b/rtl/pau_top_reg_port.sv
index 9b7871b..96354d1 100644
--- a/rtl/pau_top_reg_port.sv
+++ b/rtl/pau_top_reg_port.sv
@@ -1,8 +1,10 @@
 // Register port, clk_reg side. A request is captured with its address and data, which
-// then stay unchanged while the core domain sees the request level. The core's acknowledge
-// level comes back through a synchronizer, and reg_ack falls only after the core has seen
-// the request fall, so the handshake recovers from a reset of either side alone. Only a
-// request that is still raised is acknowledged.
+// then stay unchanged while the core domain sees the request level. The level stays up
+// until the core's acknowledge level comes back, even when the host abandons the request,
+// and the next request is captured only once that acknowledge has been seen low again.
+// An acknowledge seen while the level is up therefore always belongs to the captured
+// request, at any ratio of the two clocks. Only a reset of this side lowers the level
+// early (see the register port's minimum reset length).
 module pau_top_reg_port (
   input  logic        clk,
   input  logic        rst,
@@ -21,7 +23,9 @@ module pau_top_reg_port (
 );
 
   logic       acknowledge_seen;
+  logic       abandoned;
   logic       capture;
+  logic       done;
   logic       answer;
   logic [9:0] unused_wdata;
 
@@ -33,24 +37,34 @@ module pau_top_reg_port (
     .q   (acknowledge_seen)
   );
 
-  assign capture = ~rst & reg_req & ~request_level & ~reg_ack & ~acknowledge_seen;
-  assign answer = ~rst & reg_req & request_level & ~reg_ack & acknowledge_seen;
+  assign capture = ~rst & reg_req & ~reg_ack & ~request_level & ~acknowledge_seen;
+  assign done = request_level & acknowledge_seen;
+  assign answer = ~rst & done & reg_req & ~abandoned;
 
   // handshake
   always_ff @(posedge clk) begin
     if (rst) begin
       request_level <= 1'b0;
+      abandoned <= 1'b0;
       reg_ack <= 1'b0;
     end else begin
-      // A request that the host withdraws before its acknowledge is abandoned.
       if (capture) begin
         request_level <= 1'b1;
-      end else if (!reg_req) begin
+      end else if (done) begin
         request_level <= 1'b0;
       end
+      // A request that the host lowers before its acknowledge still runs to the
+      // core's acknowledge, but is not answered.
+      if (capture) begin
+        abandoned <= 1'b0;
+      end else if (request_level && !reg_req) begin
+        abandoned <= 1'b1;
+      end
+      // reg_ack falls once the core has seen the request fall, so a request raised after
+      // it is captured at once.
       if (answer) begin
         reg_ack <= 1'b1;
-      end else if (!request_level && !acknowledge_seen) begin
+      end else if (!reg_req && !request_level && !acknowledge_seen) begin
         reg_ack <= 1'b0;
       end
     end
diff --git a/rtl/pau_top_regs.sv b/rtl/pau_top_regs.sv
index 80df678..aa8d8af 100644
--- a/rtl/pau_top_regs.sv
+++ b/rtl/pau_top_regs.sv
@@ -1,7 +1,8 @@
 // Register file and the core side of the register port. A synchronized request is
-// captured, performed in the next cycle, and acknowledged with a level that stays high
-// until the request is seen low. Requests wait while the core is not running, so one that
-// was in progress across a core reset is performed again once the core runs.
+// captured and performed in the next cycle. The acknowledge level rises once the request
+// is performed and stays high until the request is seen low. It has no reset, so a core
+// reset neither drops the acknowledge of a request that was performed before it nor lets
+// that request be performed again. Requests wait while the core is not running.
 module pau_top_regs (
   input  logic        clk,
   input  logic        rst,
@@ -87,14 +88,17 @@ module pau_top_regs (
   always_ff @(posedge clk) begin
     if (rst) begin
       command_valid <= 1'b0;
-      acknowledge_level <= 1'b0;
     end else begin
       command_valid <= capture;
-      if (command_valid) begin
-        acknowledge_level <= 1'b1;
-      end else if (!request_seen) begin
-        acknowledge_level <= 1'b0;
-      end
+    end
+  end
+
+  // A command in a reset cycle is lost to the reset, so it does not count as performed.
+  always_ff @(posedge clk) begin
+    if (!request_seen) begin
+      acknowledge_level <= 1'b0;
+    end else if (command_valid && !rst) begin
+      acknowledge_level <= 1'b1;
     end
   end
 
diff --git a/tb/pau_tb.sv b/tb/pau_tb.sv
index ffd3897..13fe4d9 100644
--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -31,9 +31,15 @@ module pau_tb;
   localparam int CASE_WORDS = PAIR_BASE + 131072;
 
   localparam int RESET_MIN = 8;
+  localparam int REG_RESET_CORE_MIN = 10;
   localparam int DRAIN_QUIET = 32;
   localparam int REG_TIMEOUT = 400;
 
+  // what the host does with a request cut by a register port reset
+  localparam int DROP = 0;
+  localparam int HOLD = 1;
+  localparam int ABANDON = 2;
+
   // ports
   logic clk_core = 0;
   logic clk_reg = 0;
@@ -179,8 +185,11 @@ module pau_tb;
   string test_name;
   int seed = 0;
   real period_ns = 0;
+  int run_period_ps = 0;
   int core_high_ps = 0;
   int core_low_ps = 0;
+  int reg_high_ps = 0;
+  int reg_low_ps = 0;
   int reg_phase_ps = 0;
   longint watchdog_cycles = 0;
   longint last_progress = 0;
@@ -191,8 +200,10 @@ module pau_tb;
   realtime core_rise_time = 0;
   realtime reg_rise_time = 0;
   realtime reg_fall_time = 0;
+  realtime core_resume = 0;
   int core_reset_edges = 0;
   int reg_reset_edges = 0;
+  int reg_since_reset = 0;
   bit core_judge = 0;
   bit reg_judge = 0;
   bit random_inputs = 0;
@@ -278,6 +289,14 @@ module pau_tb;
   logic [31:0] shadow [int];
   bit bench_armed = 0;
   int reg_latency_max = 0;
+  realtime request_time = 0;
+  realtime ack_time = 0;
+  bit reg_reset_over = 0;
+
+  // core reset and the first cycle in which the core runs again
+  realtime core_reset_time = 0;
+  realtime core_run_time = 0;
+  bit core_waking = 0;
 
   // pair counters
   longint port_total [4];
@@ -415,9 +434,12 @@ module pau_tb;
   // -------------------------------------------------------------------------
   // clocks
 
+  // A core_resume in the future stretches one low phase, which sets the phase to clk_reg.
   task automatic run_core_clock();
     forever begin
       #(core_low_ps * 1ps);
+      if (core_resume > $realtime)
+        #(core_resume - $realtime);
       core_cycle++;
       core_rise_time = $realtime;
       clk_core = 1'b1;
@@ -432,10 +454,10 @@ module pau_tb;
       reg_cycle++;
       reg_rise_time = $realtime;
       clk_reg = 1'b1;
-      #2ns;
+      #(reg_high_ps * 1ps);
       reg_fall_time = $realtime;
       clk_reg = 1'b0;
-      #2ns;
+      #(reg_low_ps * 1ps);
     end
   endtask
 
@@ -499,6 +521,7 @@ module pau_tb;
   endfunction
 
   function automatic void note_request();
+    request_time = $realtime;
     request_epoch = count_epoch;
     request_cycle = core_cycle;
     request_owner = count_owner;
@@ -508,6 +531,7 @@ module pau_tb;
   endfunction
 
   function automatic void note_ack();
+    ack_time = $realtime;
     ack_epoch = count_epoch;
     ack_cycle = core_cycle;
     ack_owner = count_owner;
@@ -765,6 +789,12 @@ module pau_tb;
     in_reset = !rst_core_n;
     core_reset_edges = in_reset ? core_reset_edges + 1 : 0;
     late_reset = core_reset_edges >= 4;
+    if (in_reset)
+      core_waking = 1;
+    else if (core_waking && ret_ready == 4'hF) begin
+      core_waking = 0;
+      core_run_time = $realtime;
+    end
 
     if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: %0d cycles", core_cycle));
@@ -911,11 +941,14 @@ module pau_tb;
 
   always @(posedge clk_reg) begin : reg_side
     reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
+    reg_since_reset = rst_reg_n ? reg_since_reset + 1 : 0;
     if (reg_judge) begin
       if (reg_reset_edges >= 4 && reg_ack)
         fail("reg_ack high while rst_reg_n is low");
       if (reg_ack && !reg_ack_prev && !reg_req_prev)
         fail("reg_ack rose with no request");
+      if (!reg_ack && reg_ack_prev && reg_req_prev && reg_since_reset > 4)
+        fail("reg_ack fell while reg_req was still high");
       if (reg_ack && reg_ack_prev && reg_read_prev && reg_rdata != reg_rdata_prev)
         fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", reg_rdata_prev, reg_rdata));
     end
@@ -1085,6 +1118,7 @@ module pau_tb;
     @(posedge clk_core);
     #(offset_ps * 1ps);
     rst_core_n <= 1'b0;
+    core_reset_time = $realtime;
     repeat (edges) @(posedge clk_core);
     #((core_high_ps / 3 + 37) * 1ps);
     rst_core_n <= 1'b1;
@@ -1119,8 +1153,12 @@ module pau_tb;
   // Both resets from time 0, each released after its minimum length or `extra` cycles more.
   task automatic initial_reset(input int extra);
     fork
+      // At power-up rst_core_n rises only after rst_reg_n, so that the core never runs while the
+      // port's request level still holds its power-up value.
       begin
         repeat (RESET_MIN + extra) @(posedge clk_core);
+        wait (rst_reg_n);
+        @(posedge clk_core);
         #((core_high_ps / 2 + 11) * 1ps);
         rst_core_n <= 1'b1;
       end
@@ -1821,6 +1859,7 @@ module pau_tb;
     wait_done(next);
 
     counter_timing();
+    abandon_sweep();
   endtask
 
   function automatic string distances(longint values [$]);
@@ -1941,6 +1980,220 @@ module pau_tb;
     end
   endtask
 
+  // -------------------------------------------------------------------------
+  // abandoned requests
+
+  function automatic string reg_name(logic [15:0] addr);
+    case (addr)
+      ADDR_ID: return "ID";
+      ADDR_CONTROL: return "CONTROL";
+      ADDR_STATUS: return "STATUS";
+      ADDR_N_STREAM: return "N_STREAM";
+      ADDR_N_HOME: return "N_HOME";
+      ADDR_CUTOFF: return "CUTOFF_SQ";
+      ADDR_LO_X: return "LO_X";
+      ADDR_LO_X + 4: return "LO_Y";
+      ADDR_HI_X: return "HI_X";
+      ADDR_HI_X + 4: return "HI_Y";
+      default: return $sformatf("%h", addr);
+    endcase
+  endfunction
+
+  function automatic string access_name(bit write, logic [15:0] addr, logic [31:0] data);
+    if (write)
+      return $sformatf("write of %h to %s", data, reg_name(addr));
+    return $sformatf("read of %s", reg_name(addr));
+  endfunction
+
+  // Each period takes effect at the clock's next half cycle.
+  function automatic void set_clocks(int core_ps, int reg_ps);
+    core_high_ps = core_ps / 2;
+    core_low_ps = core_ps - core_high_ps;
+    reg_high_ps = reg_ps / 2;
+    reg_low_ps = reg_ps - reg_high_ps;
+  endfunction
+
+  function automatic string clock_text();
+    return $sformatf("clk_core %0d ps, clk_reg %0d ps", core_low_ps + core_high_ps, reg_low_ps + reg_high_ps);
+  endfunction
+
+  // Moves the next rising edge of clk_core to offset_ps after the rising edge of clk_reg that samples
+  // the next request, and returns at the falling edge before it. Both clocks have run a cycle at
+  // their current periods before the edges are predicted.
+  task automatic align_core(input int offset_ps);
+    realtime sample;
+    realtime core_period;
+    repeat (2) @(negedge clk_reg);
+    core_period = (core_low_ps + core_high_ps) / 1000.0;
+    sample = $realtime + reg_low_ps / 1000.0;
+    while (sample + offset_ps / 1000.0 < $realtime + core_period + 0.01)
+      sample += (reg_low_ps + reg_high_ps) / 1000.0;
+    core_resume = sample + offset_ps / 1000.0;
+    while ($realtime + reg_low_ps / 1000.0 < sample - 0.0005)
+      @(negedge clk_reg);
+  endtask
+
+  // Raises a request at this falling edge and lowers it `cycles` edges later. A request whose
+  // acknowledge comes first completes normally, and `acknowledged` tells.
+  task automatic reg_abandon(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                             input int cycles, output bit acknowledged);
+    int waited;
+    if ($realtime != reg_fall_time)
+      @(negedge clk_reg);
+    reg_busy = 1;
+    reg_write <= write;
+    reg_addr <= addr;
+    reg_wdata <= write ? wdata : $urandom;
+    reg_req <= 1'b1;
+    acknowledged = 0;
+    for (int k = 0; k < cycles && !acknowledged; k++) begin
+      @(negedge clk_reg);
+      acknowledged = reg_ack;
+    end
+    reg_req <= 1'b0;
+
+    waited = 0;
+    do begin
+      @(negedge clk_reg);
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail($sformatf("reg_ack still high %0d clk_reg cycles after a %s was lowered", waited,
+                       access_name(write, addr, wdata)));
+        break;
+      end
+    end while (reg_ack);
+    reg_last_end = reg_cycle;
+    reg_busy = 0;
+  endtask
+
+  // A request abandoned after `cycles` cycles of clk_reg, then at once another one.
+  task automatic abandon_trial(input int kind, input int cycles, input int offset_ps, inout int counts [3]);
+    bit first_write;
+    logic [15:0] first_addr;
+    logic [31:0] first_data;
+    bit next_write;
+    logic [15:0] next_addr;
+    logic [31:0] next_data;
+    logic [31:0] expected;
+    logic [31:0] previous;
+    logic [31:0] value;
+    bit acknowledged;
+    bit ok;
+    string what;
+
+    next_data = 0;
+    first_data = 0;
+    case (kind)
+      0: begin
+        {first_write, first_addr} = {1'b0, ADDR_ID};
+        {next_write, next_addr} = {1'b0, ADDR_N_STREAM};
+      end
+      1: begin
+        {first_write, first_addr} = {1'b0, ADDR_N_STREAM};
+        {next_write, next_addr} = {1'b0, ADDR_CUTOFF};
+      end
+      2: begin
+        {first_write, first_addr} = {1'b0, ADDR_CUTOFF};
+        {next_write, next_addr} = {1'b1, ADDR_N_HOME};
+        next_data = 32'h200 | ((shadow[ADDR_N_HOME] + 32'h5B) & 32'h1FF);
+      end
+      3: begin
+        {first_write, first_addr} = {1'b1, ADDR_N_HOME};
+        first_data = 32'h200 | ((shadow[ADDR_N_HOME] + 32'h5B) & 32'h1FF);
+        {next_write, next_addr} = {1'b1, ADDR_N_HOME};
+        next_data = (first_data + 32'h5B) & 32'h1FF;
+      end
+      4: begin
+        {first_write, first_addr} = {1'b0, ADDR_N_HOME};
+        {next_write, next_addr} = {1'b0, ADDR_ID};
+      end
+      default: begin
+        {first_write, first_addr} = {1'b1, ADDR_CUTOFF};
+        first_data = shadow[ADDR_CUTOFF] ^ 32'h0A_5000;
+        {next_write, next_addr} = {1'b0, ADDR_LO_X};
+      end
+    endcase
+    previous = first_write ? shadow[first_addr] : 0;
+    expected = next_write ? next_data : next_addr == ADDR_ID ? ID_VALUE : shadow[next_addr];
+    what = $sformatf("after an abandoned %s held %0d clk_reg cycles (%s, phase %0d ps)",
+                     access_name(first_write, first_addr, first_data), cycles, clock_text(), offset_ps);
+
+    align_core(offset_ps);
+    reg_abandon(first_write, first_addr, first_data, cycles, acknowledged);
+    reg_access(next_write, next_addr, next_data, value, ok);
+    counts[acknowledged]++;
+    if (!ok) begin
+      fail($sformatf("%s: the %s did not complete", what, access_name(next_write, next_addr, next_data)));
+      return;
+    end
+    if (!next_write && value !== expected)
+      fail($sformatf("%s: the %s returned %h, expected %h", what, access_name(0, next_addr, 0), value, expected));
+
+    // A write is checked once both are done. The abandoned one lands before the next request or not at all.
+    if (next_write) begin
+      reg_rd(next_addr, value);
+      if (value !== next_data)
+        fail($sformatf("%s: the acknowledged %s reads back as %h", what,
+                       access_name(1, next_addr, next_data), value));
+      shadow[next_addr] = value;
+    end
+    if (first_write && first_addr != next_addr) begin
+      reg_rd(first_addr, value);
+      if (value !== previous && value !== first_data)
+        fail($sformatf("%s: %s reads %h, neither %h nor %h", what, reg_name(first_addr), value, previous, first_data));
+      else if (value === first_data)
+        counts[2]++;
+      shadow[first_addr] = value;
+    end
+  endtask
+
+  // The known failing case first, then every period, phase and hold.
+  task automatic abandon_sweep();
+    int core_periods [$];
+    int reg_periods [$];
+    int counts [3];
+    int kind;
+    int failed;
+    core_periods = '{909, 1000, 1100, 1300, 1818, 2700, 4400, 5300};
+    reg_periods = '{4000, 4250, 4500};
+    counts = '{0, 0, 0};
+    raise_phase_max = 0;
+    reg_delay_max = 0;
+
+    // not armed, with distinct values in the registers read
+    core_reset_pulse(RESET_MIN, 150);
+    wait_running();
+    set_reg(ADDR_N_STREAM, 32'h155);
+    set_reg(ADDR_N_HOME, 32'h0C3);
+    set_reg(ADDR_CUTOFF, 32'h2E_D0A1);
+    set_reg(ADDR_LO_X, 32'h9_C3A5);
+
+    failed = errors;
+    set_clocks(1100, 4000);
+    for (int step = 0; step < 12; step++)
+      abandon_trial(0, 1, 7 + step * 1100 / 12, counts);
+    note($sformatf("read of ID abandoned after one cycle, then N_STREAM, at 1100 ps: %0d of 12 phases failed", errors - failed));
+
+    foreach (core_periods[p]) begin
+      failed = errors;
+      for (int step = 0; step < 8; step++)
+        for (int cycles = 1; cycles <= 3; cycles++)
+          foreach (reg_periods[r]) begin
+            kind = (step + 2 * cycles + 3 * r + p) % 6;
+            set_clocks(core_periods[p], reg_periods[r]);
+            abandon_trial(kind, cycles, 7 + step * core_periods[p] / 8, counts);
+          end
+      note($sformatf("abandoned requests at clk_core %0d ps: %0d failures in 72 trials", core_periods[p], errors - failed));
+    end
+    set_clocks(run_period_ps, 4000);
+    repeat (2) @(negedge clk_reg);
+    note($sformatf("abandoned requests: %0d abandoned, %0d acknowledged before they could be lowered, %0d abandoned writes performed",
+                   counts[0], counts[1], counts[2]));
+    if (counts[0] == 0)
+      fail("bench: no request of the sweep was abandoned");
+    check_registers("after the abandoned requests");
+  endtask
+
   task automatic run_geometry();
     StepRun r;
     quiet_ports();
@@ -2344,6 +2597,273 @@ module pau_tb;
       wait_running();
   endtask
 
+  // Minimum length of the register port reset, 8 cycles of clk_reg and 10 of clk_core.
+  task automatic reg_reset_min(input int offset_ps, input bit keep_request);
+    @(posedge clk_reg);
+    #(offset_ps * 1ps);
+    rst_reg_n <= 1'b0;
+    if (!keep_request)
+      reg_req <= 1'b0;
+    fork
+      repeat (RESET_MIN) @(posedge clk_reg);
+      repeat (REG_RESET_CORE_MIN) @(posedge clk_core);
+    join
+    #(313ps);
+    rst_reg_n <= 1'b1;
+    reg_reset_over = 1;
+  endtask
+
+  // Keeps the request raised through a register port reset and takes the first acknowledge after it.
+  task automatic reg_access_held(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                                 output logic [31:0] rdata, output bit ok);
+    int waited;
+    ok = 0;
+    rdata = 0;
+    reg_busy = 1;
+    if (!($realtime == reg_fall_time && reg_cycle == reg_last_end))
+      @(negedge clk_reg);
+    reg_write <= write;
+    reg_addr <= addr;
+    reg_wdata <= write ? wdata : $urandom;
+    reg_req <= 1'b1;
+
+    waited = 0;
+    do begin
+      @(negedge clk_reg);
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail($sformatf("no reg_ack %0d clk_reg cycles after a %s held through a register port reset",
+                       waited, access_name(write, addr, wdata)));
+        reg_req <= 1'b0;
+        reg_busy = 0;
+        return;
+      end
+    end while (!(reg_ack && reg_reset_over && rst_reg_n));
+    rdata = reg_rdata;
+    reg_req <= 1'b0;
+
+    waited = 0;
+    do begin
+      @(negedge clk_reg);
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail($sformatf("reg_ack still high %0d clk_reg cycles after the request fell", waited));
+        break;
+      end
+    end while (reg_ack);
+    reg_last_end = reg_cycle;
+    reg_busy = 0;
+    ok = 1;
+  endtask
+
+  // A register port reset `offset` cycles of clk_reg after a request. The host drops the request
+  // with the reset (DROP), keeps it raised throughout (HOLD) or has lowered it after one cycle
+  // (ABANDON), and raises the next request as soon as the reset ends.
+  task automatic reg_reset_trial(input int offset, input bit first_write, input bit next_write, input int mode);
+    logic [15:0] first_addr;
+    logic [31:0] first_data;
+    logic [31:0] previous;
+    logic [31:0] next_data;
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit ok;
+    bit first_ok;
+    int offset_ps;
+    string manner;
+    string what;
+
+    if (mode == HOLD)
+      first_addr = first_write ? ADDR_CUTOFF : ADDR_HI_X + 4;
+    else
+      first_addr = first_write ? ADDR_N_HOME : ADDR_ID;
+    first_data = first_write ? ((shadow[first_addr] + 32'h1_0101 + 32'(offset)) & (mode == HOLD ? 32'h3F_FFFF : 32'h3FF)) : 0;
+    previous = first_write ? shadow[first_addr] : 0;
+    offset_ps = 150 + (offset * 1237) % (reg_high_ps + reg_low_ps - 300);
+    case (mode)
+      HOLD: manner = " held through it";
+      ABANDON: manner = " abandoned after one cycle";
+      default: manner = "";
+    endcase
+    what = $sformatf("register port reset %0d clk_reg cycles and %0d ps after a %s%s (%s)", offset, offset_ps,
+                     access_name(first_write, first_addr, first_data), manner, clock_text());
+    reg_reset_over = 0;
+    first_ok = 0;
+    fork
+      case (mode)
+        HOLD: reg_access_held(first_write, first_addr, first_data, value, first_ok);
+        ABANDON: reg_abandon(first_write, first_addr, first_data, 1, first_ok);
+        default: reg_access(first_write, first_addr, first_data, value, first_ok);
+      endcase
+      begin
+        while (!reg_req)
+          @(posedge clk_reg);
+        repeat (offset) @(posedge clk_reg);
+        reg_reset_min(offset_ps, mode == HOLD);
+      end
+    join
+
+    // performed again after the reset and acknowledged
+    if (mode == HOLD) begin
+      expected = first_write ? first_data : shadow[first_addr];
+      if (!first_ok)
+        return;
+      if (!first_write && value !== expected)
+        fail($sformatf("%s: read %h, expected %h", what, value, expected));
+      reg_rd(first_addr, value);
+      if (value !== expected)
+        fail($sformatf("%s: %s reads %h afterwards, expected %h", what, reg_name(first_addr), value, expected));
+      shadow[first_addr] = value;
+      return;
+    end
+    if (mode == ABANDON && first_ok)
+      fail($sformatf("%s: acknowledged before it was lowered", what));
+
+    // the first request after the reset
+    if (next_write) begin
+      next_data = (shadow[ADDR_CUTOFF] ^ 32'h15_5000) + 32'(offset);
+      reg_access(1, ADDR_CUTOFF, next_data, value, ok);
+      if (!ok)
+        fail($sformatf("%s: the next %s did not complete", what, access_name(1, ADDR_CUTOFF, next_data)));
+      reg_rd(ADDR_CUTOFF, value);
+      if (value !== (next_data & 32'h3F_FFFF))
+        fail($sformatf("%s: the acknowledged %s reads back as %h", what, access_name(1, ADDR_CUTOFF, next_data), value));
+      shadow[ADDR_CUTOFF] = value;
+    end else begin
+      reg_access(0, ADDR_LO_X + 4, 0, value, ok);
+      if (!ok)
+        fail($sformatf("%s: the next read of LO_Y did not complete", what));
+      else if (value !== shadow[ADDR_LO_X + 4])
+        fail($sformatf("%s: the next read of LO_Y returned %h, expected %h", what, value, shadow[ADDR_LO_X + 4]));
+    end
+    if (first_write) begin
+      reg_rd(first_addr, value);
+      if (value !== previous && value !== first_data)
+        fail($sformatf("%s: %s reads %h, neither %h nor %h", what, reg_name(first_addr), value, previous, first_data));
+      if (mode == DROP && first_ok && value !== first_data)
+        fail($sformatf("%s: %s reads %h after its acknowledged write", what, reg_name(first_addr), value));
+      shadow[first_addr] = value;
+    end
+  endtask
+
+  // Every cycle of a transfer in each of the three ways.
+  task automatic reg_reset_sweep(input int core_ps);
+    logic [31:0] value;
+    longint start;
+    int span;
+    set_clocks(core_ps, 4000);
+    repeat (4) @(negedge clk_reg);
+    start = reg_cycle;
+    reg_rd(ADDR_ID, value);
+    span = int'(reg_cycle - start) + 2;
+    for (int offset = 0; offset <= span; offset++) begin
+      reg_reset_trial(offset, 0, offset % 2, DROP);
+      reg_reset_trial(offset, 1, (offset + 1) % 2, DROP);
+      reg_reset_trial(offset, offset % 2, 0, HOLD);
+      reg_reset_trial(offset, (offset + 1) % 2, offset % 2, ABANDON);
+    end
+    set_clocks(run_period_ps, 4000);
+    repeat (4) @(negedge clk_reg);
+  endtask
+
+  // A core reset `offset` cycles of clk_core after a write is raised, or before it when negative.
+  task automatic core_reset_around_write(input int offset, input bit arm_write, inout int counts [4]);
+    logic [15:0] addr;
+    logic [31:0] data;
+    logic [31:0] value;
+    bit ok;
+    bit before_run;
+    bit after_reset;
+    realtime acknowledged;
+    realtime raised;
+    realtime asserted;
+    realtime running;
+    string what;
+
+    addr = arm_write ? ADDR_CONTROL : ADDR_N_HOME;
+    data = arm_write ? CONTROL_ARM : 32'h100 | 32'(offset & 8'hFF);
+    what = $sformatf("core reset %0d clk_core cycles after a %s (%s)", offset, access_name(1, addr, data), clock_text());
+    fork
+      begin
+        if (offset < 0) begin
+          while (rst_core_n)
+            @(posedge clk_core);
+          repeat (-offset) @(posedge clk_core);
+        end
+        reg_access(1, addr, data, value, ok);
+      end
+      begin
+        if (offset >= 0) begin
+          while (!reg_req)
+            @(posedge clk_core);
+          repeat (offset) @(posedge clk_core);
+        end
+        core_reset_pulse(RESET_MIN, 50 + ((offset + 20) * 149) % 700);
+      end
+    join
+    wait_running();
+    repeat (2) @(posedge clk_core);
+    if (!ok) begin
+      fail($sformatf("%s: the write was not acknowledged", what));
+      return;
+    end
+
+    // An acknowledge for a write performed once the core runs again must still cross into clk_reg,
+    // so one seen within a clk_reg period of forceN_ready rising belongs to a write performed before
+    // the reset, which the reset undid. A write raised after the reset was asserted is performed
+    // after it. Anything between may go either way.
+    acknowledged = ack_time;
+    raised = request_time;
+    asserted = core_reset_time;
+    running = core_run_time;
+    before_run = acknowledged < running + (reg_high_ps + reg_low_ps) / 1000.0;
+    after_reset = raised > asserted;
+    counts[!before_run ? (after_reset ? 2 : 3) : acknowledged < asserted ? 0 : 1]++;
+    if (arm_write) begin
+      reg_rd(ADDR_STATUS, value);
+      bench_armed = value[2];
+      if (before_run && value[2])
+        fail($sformatf("%s: acknowledged at %0.3f ns, too soon after the core ran again at %0.3f ns to be performed after the reset, and armed after it",
+                       what, acknowledged, running));
+      if (after_reset && !value[2])
+        fail($sformatf("%s: raised at %0.3f ns, after the reset at %0.3f ns, and not armed", what,
+                       raised, asserted));
+    end else begin
+      reg_rd(ADDR_N_HOME, value);
+      if (value !== 0 && value !== data)
+        fail($sformatf("%s: N_HOME reads %h", what, value));
+      else if (before_run && value !== 0)
+        fail($sformatf("%s: acknowledged at %0.3f ns, too soon after the core ran again at %0.3f ns to be performed after the reset, and N_HOME reads %h after it",
+                       what, acknowledged, running, value));
+      else if (after_reset && value !== data)
+        fail($sformatf("%s: raised at %0.3f ns, after the reset at %0.3f ns, and N_HOME reads %h", what,
+                       raised, asserted, value));
+      shadow[ADDR_N_HOME] = value;
+    end
+  endtask
+
+  task automatic core_reset_sweep(input int core_ps, input int reg_ps);
+    logic [31:0] value;
+    longint start;
+    int span;
+    int counts [4];
+    counts = '{0, 0, 0, 0};
+    set_clocks(core_ps, reg_ps);
+    repeat (4) @(negedge clk_reg);
+    start = core_cycle;
+    reg_rd(ADDR_ID, value);
+    span = int'(core_cycle - start) + 4;
+    for (int offset = -10; offset <= span; offset++) begin
+      core_reset_around_write(offset, 1, counts);
+      core_reset_around_write(offset, 0, counts);
+    end
+    note($sformatf("core resets around writes (%s): acknowledged %0d before the reset and %0d during it or within a clk_reg cycle of its end, %0d raised in the reset, %0d either way",
+                   clock_text(), counts[0], counts[1], counts[2], counts[3]));
+    if (counts[1] == 0 || counts[2] == 0)
+      fail("bench: no write of the core reset sweep was acknowledged during the reset or raised in it");
+    set_clocks(run_period_ps, 4000);
+    repeat (4) @(negedge clk_reg);
+  endtask
+
   task automatic run_reset_min();
     StepRun r;
     logic [31:0] value;
@@ -2445,6 +2965,17 @@ module pau_tb;
     for (int offset = 0; offset <= reg_span; offset++)
       reset_in_transfer(2, offset, 1);
 
+    // register port reset abandoning each cycle of a transfer, also with clk_core slower than clk_reg
+    set_reg(ADDR_LO_X + 4, 32'h2_468A);
+    set_reg(ADDR_HI_X + 4, 32'h13_579B);
+    reg_reset_sweep(run_period_ps);
+    reg_reset_sweep(seed % 2 ? 4400 : 6100);
+
+    // core reset in each cycle around an ARM write and a write of N_HOME
+    core_reset_sweep(run_period_ps, 4000);
+    core_reset_sweep(run_period_ps, seed % 2 ? 6000 : 8000);
+    core_reset_sweep(seed % 2 ? 1818 : 2700, 4000);
+
     arm();
     run_step("tiny", r);
   endtask
@@ -2471,8 +3002,16 @@ module pau_tb;
     core_rise_time = 0;
     reg_rise_time = 0;
     reg_fall_time = 0;
+    core_resume = 0;
+    core_reset_time = 0;
+    core_run_time = 0;
+    core_waking = 0;
+    request_time = 0;
+    ack_time = 0;
+    reg_reset_over = 0;
     core_reset_edges = 0;
     reg_reset_edges = 0;
+    reg_since_reset = 0;
     core_judge = 0;
     reg_judge = 0;
     random_inputs = 0;
@@ -2576,15 +3115,19 @@ module pau_tb;
       period_ns = 0.909;
     void'($urandom(seed));
     period_ps = int'(period_ns * 1000.0);
+    run_period_ps = period_ps;
     core_high_ps = period_ps / 2;
     core_low_ps = period_ps - core_high_ps;
+    reg_high_ps = 2000;
+    reg_low_ps = 2000;
     // clk_reg starts at a phase of the run's own, never a whole number of core periods.
     reg_phase_ps = 211 + (name_hash(test_name) + seed * 7919) % 3700;
     if (reg_phase_ps % period_ps == 0)
       reg_phase_ps += 13;
     case (test_name)
       "counts": watchdog_cycles = 200000;
-      "registers", "backpressure": watchdog_cycles = 100000;
+      "registers": watchdog_cycles = 160000;
+      "backpressure": watchdog_cycles = 100000;
       default: watchdog_cycles = 70000;
     endcase
     last_progress = 0;
diff --git a/tb/plan.rst b/tb/plan.rst
index 097b5fd..fbc9d29 100644
--- a/tb/plan.rst
+++ b/tb/plan.rst
@@ -7,12 +7,15 @@ from *Balchik-PAU interface* and knows nothing of the RTL beyond its port list
 and ``LANES``. Verilator builds it with ``--binary --timing``, and each run is
 chosen by plusargs. ``clk_core`` runs at ``+period_ns`` and ``clk_reg`` at
 4 ns, started at a phase that depends on the run's name and seed, so the two
-clocks meet differently in every run.
+clocks meet differently in every run. The register port sweeps of the
+``registers`` and ``reset_min`` runs set other periods for their own part of
+the run and restore the two afterwards.
 
-The pair counter checks below belong to the bench of release 1.3. Release
-1.2's bench stays in ``tb/pau_tb.sv``, and ``make eco-sources`` applies
-``eco/pair_counts.patch`` to a copy of it in ``build/eco``, together with the
-RTL of the change (*Balchik-PAU release 1.3 change*).
+The pair counter checks below belong to the bench of release 1.3, and the
+register port sweeps to that of release 1.4. Release 1.2's bench stays in
+``tb/pau_tb.sv``, and ``make eco-sources`` applies ``eco/pair_counts.patch``
+and ``eco/reg_port.patch`` in turn to a copy of it in ``build/eco``, together
+with the RTL of the change (*Balchik-PAU release 1.4 change*).
 
 How it works
 ------------
@@ -47,7 +50,9 @@ force 0 to 3   one return for every pair, offered a fixed or random delay
 drain          ready held high, held low, or random in runs of up to 40 cycles
 register       four-phase host on the falling edge of ``clk_reg``, with the
                next request in the cycle after the acknowledge is seen low, or
-               random delays in both phases
+               random delays in both phases. It can also lower a request
+               before its acknowledge, or keep it raised through a register
+               port reset.
 =============  ===============================================================
 
 Every run applies these checks throughout:
@@ -69,7 +74,8 @@ Every run applies these checks throughout:
 * From the fourth edge that samples ``rst_core_n`` low, the core's readies and
   valids are low and no transfer completes. From the fourth edge that samples
   ``rst_reg_n`` low, ``reg_ack`` is low. ``reg_ack`` never rises without a
-  request.
+  request, and it falls only after the request has fallen, except around a
+  register port reset.
 * STRAY is predicted from the returns that reach an interface with nothing
   outstanding, and compared where the runs read it.
 * PASS_CYCLES is read during each drain. It is 0 for a pass with no sweep and
@@ -86,7 +92,10 @@ Every run applies these checks throughout:
   and at a cycle limit of its own.
 
 Outputs are judged only once the first reset has been applied, so the
-gate-level runs may start from any state.
+gate-level runs may start from any state. The first reset releases
+``rst_core_n`` one ``clk_core`` cycle after ``rst_reg_n``, as the integration
+notes ask at power-up, so that the core never runs while the register port's
+request level still holds its power-up value.
 
 Runs
 ----
@@ -162,8 +171,21 @@ counter reads it made.
        that a read includes must lie at the same distance as the last step
        start that it sees, as the rows for a read with a handover and with a
        step start require. With the RTL both turn at 4 cycles.
+       Then abandoned requests, with the block not armed and distinct values
+       in the registers read. A read of ID is lowered after one cycle of
+       ``clk_reg`` and a read of ``N_STREAM`` (0x155) is raised in the cycle
+       after ``reg_ack`` is seen low, at ``clk_core`` 1.1 ns and twelve
+       phases. The sweep that follows lowers reads and writes after one, two
+       and three cycles at ``clk_core`` periods of 909 ps, 1.0, 1.1, 1.3,
+       1.818, 2.7, 4.4 and 5.3 ns and ``clk_reg`` periods of 4.0, 4.25 and
+       4.5 ns. Before each request ``clk_core`` is held low once, so that its
+       edges fall at one of eight phases to the ``clk_reg`` edge that samples
+       the request. The next request goes to another register at once. A read
+       must return its own register's value, and a write must read back
+       afterwards. A write to the same register as the abandoned write must
+       not be overtaken by it. The run prints the failures of each period.
      - R2, R5; Registers, Settings and step start, Stray returns, Pair
-       counters
+       counters, Register port
    * - ``+test=geometry``
      - Box [0, 10)^3 in units of 4096 with the two imported atoms whose
        midpoint lies inside. Then 48 atoms around the frame's corner, run
@@ -228,7 +250,31 @@ counter reads it made.
        In IDLE after a step, a register port reset alone is followed in its
        first cycle by reads of PAIRS0 to PAIRS3, which must return the step's
        counts, and a core reset alone by reads that must return 0.
-     - L1, R3; Resets, Register port reset, Pair counters
+       Then a register port reset of the minimum length (8 cycles of
+       ``clk_reg`` and 10 of ``clk_core``) in each ``clk_reg`` cycle of a
+       transfer, at 909 ps and again with ``clk_core`` slower than
+       ``clk_reg`` (4.4 ns with seed 1, 6.1 ns with seed 2). The host drops
+       the request with the reset, has already abandoned it one cycle after
+       raising it, or keeps it raised throughout. A request that was dropped
+       or abandoned is followed as soon as the reset ends by a read of LO_Y or
+       a write of CUTOFF_SQ, which must return its own value or read back. A
+       request kept raised must be acknowledged after the reset with its own
+       data. Last, a core reset in each ``clk_core`` cycle from 10 cycles
+       before an ARM write or a write of ``N_HOME`` is raised until after its
+       acknowledge. The sweep runs at 909 ps with ``clk_reg`` at 4 ns, again
+       with ``clk_reg`` at 6 ns (seed 1) or 8 ns (seed 2), and with
+       ``clk_core`` at 1.818 ns (seed 1) or 2.7 ns (seed 2). An acknowledge
+       for a write performed after the reset has to cross into ``clk_reg``
+       after ``forceN_ready`` rises again. A write acknowledged less than a
+       ``clk_reg`` cycle after that was therefore performed before the reset,
+       so the block must not be armed and ``N_HOME`` must read 0. This also
+       catches a write performed a second time after the reset. A write
+       raised after ``rst_core_n`` fell must be performed once the core runs,
+       so it arms the block or sets ``N_HOME``. The slow ``clk_reg`` matters
+       here, because it widens the window in which a write acknowledged
+       during the reset could be performed again.
+     - L1, R3; Resets, Register port reset, Pair counters, Arming after a
+       core reset
 
 Surviving mutants
 -----------------
@@ -257,6 +303,24 @@ functional mode, so no test at the ports can catch them.
   beat ends it, and the step's own HOME beats write any entry it touched
   before a sweep reads it.
 
+Limits of the register port checks
+----------------------------------
+
+The sweeps accept every outcome that the interface leaves open.
+
+* An abandoned write may be found performed or not. Only the order is
+  checked, by a write to the same register that follows it.
+* A write cut by a register port reset may have been performed or not, unless
+  it was acknowledged before the reset.
+* A write raised before a core reset and acknowledged a ``clk_reg`` cycle or
+  more after the core runs again may have been performed before the reset or
+  after it, so the block may be armed and ``N_HOME`` may read 0 or the value
+  written.
+* A request can only be shown to be performed once where a second
+  performance would change what is read afterwards. This holds for writes
+  that a core reset undoes, and for an abandoned write followed by a write to
+  the same register.
+
 Limits of the pair counter checks
 ---------------------------------
 
