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
 
