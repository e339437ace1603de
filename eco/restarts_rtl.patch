--- a/rtl/rx_link.v
+++ b/rtl/rx_link.v
@@ -26,6 +26,7 @@
   output reg  [7:0]   start_session,
   output reg          restart_rx,
   output reg          restart_tx,
+  output wire         restart_lost,
   output reg          crc_err,
   output reg          seq_err,
   output wire         nak_sent,
@@ -158,6 +159,10 @@
   assign duplicate = (run_flit & has_data & distance[7]) | (good & flit_start & same_stream);
   assign bad = ~good & rx_running;
 
+  // a new far stream counts as a lost link only if it ends a running one, so the
+  // bindings of a clean bring-up leave LINK_RESTARTS at 0
+  assign restart_lost = new_stream & rx_running;
+
   // nak and ack choice
   wire nak_retry;
   wire send_nak;
--- a/rtl/d2d_adapter.v
+++ b/rtl/d2d_adapter.v
@@ -71,6 +71,7 @@
   // unit connections
   wire         restart_rx;
   wire         restart_tx;
+  wire         restart_lost;
   wire         pk_valid;
   wire [255:0] pk_data;
   wire [3:0]   pk_wvalid;
@@ -217,6 +218,7 @@
     .start_session(start_session),
     .restart_rx(restart_rx),
     .restart_tx(restart_tx),
+    .restart_lost(restart_lost),
     .crc_err(crc_err),
     .seq_err(seq_err),
     .nak_sent(nak_sent),
@@ -277,7 +279,7 @@
     .reset_in(link_reset),
     .test_enable(scan_en),
     .session_clear(session_clear),
-    .restart_rx(restart_rx),
+    .restart_lost(restart_lost),
     .reg_req(reg_req),
     .reg_write(reg_write),
     .reg_addr(reg_addr),
--- a/rtl/reg_port.v
+++ b/rtl/reg_port.v
@@ -7,7 +7,7 @@
   input  wire        reset_in,
   input  wire        test_enable,
   input  wire        session_clear,
-  input  wire        restart_rx,
+  input  wire        restart_lost,
   input  wire        reg_req,
   input  wire        reg_write,
   input  wire [7:0]  reg_addr,
@@ -128,7 +128,7 @@
     .reset_in(reset_in),
     .test_enable(test_enable),
     .session_clear(session_clear),
-    .restart_rx(restart_rx),
+    .restart_lost(restart_lost),
     .request(request_seen),
     .request_write(held_write),
     .request_addr(held_addr),
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -5,7 +5,7 @@
   input  wire        reset_in,
   input  wire        test_enable,
   input  wire        session_clear,
-  input  wire        restart_rx,
+  input  wire        restart_lost,
   input  wire        request,
   input  wire        request_write,
   input  wire [7:0]  request_addr,
@@ -160,7 +160,7 @@
       nak_rcvd_event <= nak_rcvd;
       replay_event <= replay_start;
       proto_events <= {2'b00, proto_err[0]} + {2'b00, proto_err[1]} + {2'b00, proto_err[2]} + {2'b00, proto_err[3]};
-      restart_event <= restart_rx;
+      restart_event <= restart_lost;
     end
   end
 
