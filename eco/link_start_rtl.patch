--- a/rtl/d2d_adapter.v
+++ b/rtl/d2d_adapter.v
@@ -107,6 +107,8 @@
   wire [7:0]   far_session;
   wire [7:0]   start_session;
   wire [7:0]   tx_echo;
+  wire [7:0]   tx_stream;
+  wire [7:0]   bound_stream;
   wire [7:0]   session;
 
   wire         crc_err;
@@ -178,11 +180,13 @@
     .snd_nak(snd_nak),
     .snd_ack_seq(snd_ack_seq),
     .rx_running(rx_running),
+    .bound_stream(bound_stream),
     .cal_group(cal_group),
     .cal_xon(cal_xon),
     .session(session),
     .replay_time(replay_time),
     .tx_echo(tx_echo),
+    .tx_stream(tx_stream),
     .phy_tx_flit(phy_tx_flit),
     .outstanding(outstanding),
     .nak_rcvd(nak_rcvd),
@@ -199,6 +203,7 @@
     .nak_time(nak_time),
     .session(session),
     .tx_echo(tx_echo),
+    .tx_stream(tx_stream),
     .link_open(link_open),
     .acc_valid(acc_valid),
     .acc_data(acc_data),
@@ -214,6 +219,7 @@
     .snd_nak(snd_nak),
     .snd_ack_seq(snd_ack_seq),
     .rx_running(rx_running),
+    .bound_stream(bound_stream),
     .far_session(far_session),
     .start_session(start_session),
     .restart_rx(restart_rx),
--- a/rtl/rx_link.v
+++ b/rtl/rx_link.v
@@ -7,6 +7,7 @@
   input  wire [9:0]   nak_time,
   input  wire [7:0]   session,
   input  wire [7:0]   tx_echo,
+  input  wire [7:0]   tx_stream,
   input  wire         link_open,
   output reg          acc_valid,
   output reg  [255:0] acc_data,
@@ -22,6 +23,7 @@
   output reg          snd_nak,
   output reg  [7:0]   snd_ack_seq,
   output reg          rx_running,
+  output wire [7:0]   bound_stream,
   output reg  [7:0]   far_session,
   output reg  [7:0]   start_session,
   output reg          restart_rx,
@@ -132,6 +134,21 @@
   assign far_reset = start_echo == 8'd0;
   assign far_moved = flit_data[7:0] != echo_now;
 
+  // a link start names the stream of ours that the far receiver runs with, 0 in START. one that
+  // names another of our streams was sent while the far end ran with it, perhaps before our last
+  // reset, and is ignored. no far receiver runs yet with the stream a pending restart begins.
+  wire [7:0] start_far;
+  wire       start_far_zero;
+  wire       start_current;
+  wire       start_taken;
+  wire       start_ignored;
+
+  assign start_far = flit_data[31:24];
+  assign start_far_zero = start_far == 8'd0;
+  assign start_current = start_far_zero | ((start_far == tx_stream) & ~restart_tx);
+  assign start_taken = flit_start & start_current;
+  assign start_ignored = flit_start & ~start_current;
+
   // a far start with echo 0 restarts the transmitter only once our own start was
   // acknowledged: before that our stream already answers it, and every replayed copy of
   // the far start would otherwise cost another restart
@@ -149,14 +166,15 @@
   wire duplicate;
   wire bad;
 
-  assign new_stream = good & flit_start & ~same_stream;
+  assign new_stream = good & start_taken & ~same_stream;
   assign take_stream = new_stream & made_for_us;
-  assign restart_now = new_stream & ((far_reset & open_now) | far_moved);
+  // a new far stream made in START runs with none of ours, so our open stream has lost its reader
+  assign restart_now = new_stream & (((far_reset | start_far_zero) & open_now) | far_moved);
   assign run_flit = good & rx_running & ~flit_start;
-  assign link_take = (good & rx_running & ~new_stream) | (take_stream & ~restart_now);
+  assign link_take = (good & rx_running & ~new_stream & ~start_ignored) | (take_stream & ~restart_now);
   assign accept = run_flit & has_data & (distance == 8'd0);
   assign ahead = run_flit & has_data & ~distance[7] & (distance != 8'd0);
-  assign duplicate = (run_flit & has_data & distance[7]) | (good & flit_start & same_stream);
+  assign duplicate = (run_flit & has_data & distance[7]) | (good & start_taken & same_stream);
   assign bad = ~good & rx_running;
 
   // a new far stream counts as a lost link only if it ends a running one, so the
@@ -271,4 +289,6 @@
 
   assign nak_sent = snd_nak;
 
+  assign bound_stream = rx_running ? far_stream : 8'd0;
+
 endmodule
--- a/rtl/tx_link.v
+++ b/rtl/tx_link.v
@@ -17,11 +17,13 @@
   input  wire         snd_nak,
   input  wire [7:0]   snd_ack_seq,
   input  wire         rx_running,
+  input  wire [7:0]   bound_stream,
   input  wire [1:0]   cal_group,
   input  wire [3:0]   cal_xon,
   input  wire [7:0]   session,
   input  wire [11:0]  replay_time,
   output reg  [7:0]   tx_echo,
+  output wire [7:0]   tx_stream,
   output reg  [319:0] phy_tx_flit,
   output wire [7:0]   outstanding,
   output reg          nak_rcvd,
@@ -52,6 +54,8 @@
   reg         spare_valid;
   reg [263:0] head_flit;
   reg [263:0] spare_flit;
+  reg         fetch_start;
+  reg         replay_start_word;
 
   // window of a received ack or nak
   wire [7:0] from_oldest;
@@ -150,6 +154,7 @@
   wire [271:0] replay_flit;
 
   assign new_words = start_pending ? {4'b0001, 4'b0001, 192'd0, 3'b011, 37'd0, stream, tx_echo, session} : head_flit;
+  assign tx_stream = stream;
   assign new_flit = {new_words[263:256], next_seq, new_words[255:0]};
 
   replay_buffer u_store (
@@ -192,8 +197,12 @@
       replaying <= 1'b0;
       fetch_valid <= 1'b0;
       replay_valid <= 1'b0;
+      fetch_start <= 1'b0;
+      replay_start_word <= 1'b0;
     end else begin
       replay_valid <= fetch_valid;
+      fetch_start <= fetch & ~own_start_acked;
+      replay_start_word <= fetch_start;
       if (nak_seen) begin
         fetch_valid <= nak_replay;
         if (nak_accept) begin
@@ -276,12 +285,19 @@
 
   wire [15:0]  link_fields;
   wire [271:0] select_body;
+  wire         start_select;
+  wire [7:0]   far_number;
 
   assign link_fields = {cal_xon, cal_group, snd_ack_seq, snd_nak & rx_running, snd_ack_valid & rx_running};
   assign select_body = replay_valid ? replay_flit : (send ? new_flit : 272'd0);
 
+  // the far stream number of a link start is filled in as it leaves, replays included. a read
+  // issued while the link start is unacknowledged can only be the link start
+  assign start_select = send_start | (replay_valid & replay_start_word);
+  assign far_number = start_select ? bound_stream : select_body[31:24];
+
   always @(posedge clk) begin
-    select_flit <= {link_fields, select_body};
+    select_flit <= {link_fields, select_body[271:32], far_number, select_body[23:0]};
   end
 
   // crc first stage
@@ -324,7 +340,9 @@
     end else begin
       nak_rcvd <= nak_seen;
       replay_start <= nak_replay | timeout;
-      proto_err <= window_error;
+      // fields that arrive before our link start has gone out were made for an older
+      // stream and count no error
+      proto_err <= window_error & ~start_pending;
     end
   end
 
