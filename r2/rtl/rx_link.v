module rx_link (
  input  wire         clk,
  input  wire         reset_in,
  input  wire [319:0] phy_rx_flit,
  input  wire [6:0]   ack_batch,
  input  wire [7:0]   ack_time,
  input  wire [9:0]   nak_time,
  input  wire [9:0]   link_guard,
  input  wire [7:0]   session,
  input  wire [7:0]   tx_echo,
  input  wire [7:0]   tx_stream,
  input  wire         link_open,
  output reg          acc_valid,
  output reg  [255:0] acc_data,
  output reg  [3:0]   acc_wvalid,
  output reg  [3:0]   acc_ctrl,
  output reg          rcv_ack_valid,
  output reg          rcv_nak,
  output reg  [7:0]   rcv_ack_seq,
  output reg          rcv_cal_valid,
  output reg  [1:0]   rcv_cal_group,
  output reg  [3:0]   rcv_cal_xon,
  output reg          snd_ack_valid,
  output reg          snd_nak,
  output reg  [7:0]   snd_ack_seq,
  output reg          rx_running,
  output wire [7:0]   bound_stream,
  output reg  [7:0]   far_session,
  output reg  [7:0]   start_session,
  output reg          restart_rx,
  output reg          restart_tx,
  output wire         restart_lost,
  output reg          crc_err,
  output reg          seq_err,
  output wire         nak_sent,
  output reg          proto_err
);

  reg reset;

  always @(posedge clk) begin
    reset <= reset_in;
  end

  // input register at the pins
  reg [319:0] in_flit;

  always @(posedge clk) begin
    in_flit <= phy_rx_flit;
  end

  // crc check, first stage
  // the received crc and the preset are folded into the first group, so the flit is
  // good when the six group terms cancel.
  wire [287:0] in_message;
  wire [191:0] terms;
  wire [31:0]  preset_term;
  wire [191:0] check_terms;

  assign in_message = {in_flit[319:288], in_flit[255:0]};
  assign check_terms = {terms[191:32], terms[31:0] ^ preset_term ^ in_flit[287:256]};

  crc32_terms u_crc (
    .message(in_message),
    .terms(terms),
    .preset_term(preset_term)
  );

  wire in_start;

  assign in_start = (in_flit[63:61] == 3'b011) & (in_flit[299:296] == 4'b0001) & in_flit[300] & (in_flit[295:288] == 8'd0);

  reg [191:0] flit_terms;
  reg [255:0] flit_data;
  reg [7:0]   flit_seq;
  reg [3:0]   flit_wvalid;
  reg [3:0]   flit_ctrl;
  reg         flit_ack_valid;
  reg         flit_nak;
  reg [7:0]   flit_ack_seq;
  reg [1:0]   flit_cal_group;
  reg [3:0]   flit_cal_xon;
  reg         flit_start;

  always @(posedge clk) begin
    flit_terms <= check_terms;
    flit_data <= in_flit[255:0];
    flit_seq <= in_flit[295:288];
    flit_wvalid <= in_flit[299:296];
    flit_ctrl <= in_flit[303:300];
    flit_ack_valid <= in_flit[304];
    flit_nak <= in_flit[305];
    flit_ack_seq <= in_flit[313:306];
    flit_cal_group <= in_flit[315:314];
    flit_cal_xon <= in_flit[319:316];
    flit_start <= in_start;
  end

  // crc compare and sequence check
  reg [7:0] expected;
  reg [7:0] last_accepted;
  reg       nak_pending;
  reg [9:0] nak_timer;
  reg [6:0] unacked;
  reg [7:0] ack_timer;
  reg [7:0] far_echo;
  reg [7:0] far_stream;

  wire [31:0] syndrome;
  wire        good;
  wire [7:0]  distance;
  wire        has_data;

  assign syndrome = flit_terms[31:0] ^ flit_terms[63:32] ^ flit_terms[95:64] ^ flit_terms[127:96] ^ flit_terms[159:128] ^ flit_terms[191:160];
  assign good = syndrome == 32'd0;
  assign distance = flit_seq - expected;
  assign has_data = |flit_wvalid;

  // link guard
  // Every flit is ignored for link_guard cycles after the exit. A far link start made for an earlier
  // use of our session can still be on the wire for one round trip after the reset began, and binding
  // to it would open the far end's newer stream on our acknowledgment.
  reg  [9:0] guard_count;
  wire       guard_done;

  assign guard_done = guard_count == 10'd0;

  always @(posedge clk) begin
    if (reset) begin
      guard_count <= link_guard;
    end else if (!guard_done) begin
      guard_count <= guard_count - 10'd1;
    end
  end

  // link start fields
  wire [7:0] start_echo;
  wire [7:0] start_stream;
  wire [7:0] echo_now;
  wire       same_stream;
  wire       made_for_us;
  wire       far_reset;
  wire       far_moved;

  // tx_echo follows restart_tx one cycle late, so a link start right behind the one
  // that restarted the transmitter is compared with the session that restart took
  assign start_echo = flit_data[15:8];
  assign start_stream = flit_data[23:16];
  assign echo_now = restart_tx ? start_session : tx_echo;
  assign same_stream = rx_running & (flit_data[7:0] == far_session) & (start_echo == far_echo) & (start_stream == far_stream);
  assign made_for_us = start_echo == session;
  assign far_reset = start_echo == 8'd0;
  assign far_moved = flit_data[7:0] != echo_now;

  // a link start names the stream of ours that the far receiver runs with, 0 in START. one that
  // names another of our streams was sent while the far end ran with it, perhaps before our last
  // reset, and is ignored. no far receiver runs yet with the stream a pending restart begins.
  wire [7:0] start_far;
  wire       start_far_zero;
  wire       start_current;
  wire       start_taken;
  wire       start_ignored;

  assign start_far = flit_data[31:24];
  assign start_far_zero = start_far == 8'd0;
  assign start_current = start_far_zero | ((start_far == tx_stream) & ~restart_tx);
  assign start_taken = flit_start & start_current & guard_done;
  assign start_ignored = flit_start & ~start_current;

  // a far start with echo 0 restarts the transmitter only once our own start was
  // acknowledged: before that our stream already answers it, and every replayed copy of
  // the far start would otherwise cost another restart
  wire open_now;

  assign open_now = link_open & ~restart_tx;

  wire new_stream;
  wire take_stream;
  wire restart_now;
  wire run_flit;
  wire link_take;
  wire accept;
  wire ahead;
  wire duplicate;
  wire bad;

  assign new_stream = good & start_taken & ~same_stream;
  assign take_stream = new_stream & made_for_us;
  // a new far stream made in START runs with none of ours, so our open stream has lost its reader
  assign restart_now = new_stream & (((far_reset | start_far_zero) & open_now) | far_moved);
  assign run_flit = good & rx_running & ~flit_start;
  assign link_take = (good & rx_running & ~new_stream & ~start_ignored) | (take_stream & ~restart_now);
  assign accept = run_flit & has_data & (distance == 8'd0);
  assign ahead = run_flit & has_data & ~distance[7] & (distance != 8'd0);
  assign duplicate = (run_flit & has_data & distance[7]) | (good & start_taken & same_stream);
  assign bad = ~good & rx_running;

  // a new far stream counts as a lost link only if it ends a running one, so the
  // bindings of a clean bring-up leave LINK_RESTARTS at 0
  assign restart_lost = new_stream & rx_running;

  // nak and ack choice
  wire nak_retry;
  wire send_nak;
  wire ack_due;
  wire send_ack;

  assign nak_retry = nak_pending & (nak_timer >= nak_time) & ~accept;
  assign send_nak = ((bad | ahead) & ~nak_pending) | nak_retry;
  assign ack_due = (unacked != 7'd0) & ((unacked >= ack_batch) | (ack_timer >= ack_time));
  assign send_ack = ~send_nak & (ack_due | duplicate);

  // receive state
  always @(posedge clk) begin
    if (reset) begin
      rx_running <= 1'b0;
      expected <= 8'd0;
      last_accepted <= 8'd0;
      far_session <= 8'd0;
      nak_pending <= 1'b0;
      nak_timer <= 10'd0;
      unacked <= 7'd0;
      ack_timer <= 8'd0;
    end else if (new_stream) begin
      rx_running <= made_for_us;
      expected <= 8'd1;
      last_accepted <= 8'd0;
      far_session <= made_for_us ? flit_data[7:0] : 8'd0;
      nak_pending <= 1'b0;
      nak_timer <= 10'd0;
      unacked <= {6'd0, made_for_us};
      ack_timer <= {7'd0, made_for_us};
    end else begin
      if (accept) begin
        expected <= expected + 8'd1;
        last_accepted <= expected;
      end
      if (send_nak) begin
        nak_pending <= 1'b1;
      end else if (accept) begin
        nak_pending <= 1'b0;
      end
      if (send_nak) begin
        nak_timer <= 10'd1;
      end else if (nak_pending) begin
        nak_timer <= nak_timer + 10'd1;
      end
      if (send_nak | send_ack) begin
        unacked <= 7'd0;
        ack_timer <= 8'd0;
      end else begin
        unacked <= unacked + {6'd0, accept};
        if ((unacked != 7'd0) | accept) begin
          ack_timer <= ack_timer + 8'd1;
        end
      end
    end
  end

  // bound stream, compared only while running
  always @(posedge clk) begin
    if (new_stream) begin
      far_echo <= start_echo;
      far_stream <= start_stream;
    end
  end

  // link fields out
  always @(posedge clk) begin
    if (reset) begin
      snd_ack_valid <= 1'b0;
      snd_nak <= 1'b0;
      rcv_ack_valid <= 1'b0;
      rcv_nak <= 1'b0;
      rcv_cal_valid <= 1'b0;
      acc_valid <= 1'b0;
      restart_rx <= 1'b0;
      restart_tx <= 1'b0;
      crc_err <= 1'b0;
      seq_err <= 1'b0;
      proto_err <= 1'b0;
    end else begin
      snd_ack_valid <= ~new_stream & (send_nak | send_ack);
      snd_nak <= ~new_stream & send_nak;
      rcv_ack_valid <= link_take & flit_ack_valid;
      rcv_nak <= link_take & flit_ack_valid & flit_nak;
      rcv_cal_valid <= link_take;
      acc_valid <= accept;
      restart_rx <= new_stream;
      restart_tx <= restart_now;
      crc_err <= bad;
      seq_err <= ahead;
      proto_err <= link_take & flit_nak & ~flit_ack_valid;
    end
  end

  always @(posedge clk) begin
    snd_ack_seq <= (send_nak | accept) ? expected : last_accepted;
    rcv_ack_seq <= flit_ack_seq;
    start_session <= flit_data[7:0];
    rcv_cal_group <= flit_cal_group;
    rcv_cal_xon <= flit_cal_xon;
    acc_data <= flit_data;
    acc_wvalid <= flit_wvalid;
    acc_ctrl <= flit_ctrl;
  end

  assign nak_sent = snd_nak;

  assign bound_stream = rx_running ? far_stream : 8'd0;

endmodule
