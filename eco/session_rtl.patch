--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -52,17 +52,25 @@
   wire       leave;
   wire [7:0] session_step;
   reg        session_restart;
+  reg        left_reset;
 
   assign leave = reset && !reset_in;
   assign session_step = (session == 8'hff) ? 8'd1 : session + 8'd1;
 
+  always @(posedge clk) begin
+    left_reset <= leave;
+  end
+
   // a register-domain reset takes effect at the next link reset exit, so a running link
   // keeps the session that its far end has bound to
+  // The exit consumes the request. The register-domain reset of a combined release can leave its
+  // synchronizer up to two cycles after the link's, so session_clear is not taken in the exit cycle
+  // or the one after it.
   always @(posedge clk) begin
-    if (clear) begin
-      session_restart <= 1'b1;
-    end else if (leave) begin
+    if (leave) begin
       session_restart <= 1'b0;
+    end else if (session_clear && !left_reset) begin
+      session_restart <= 1'b1;
     end
   end
 
