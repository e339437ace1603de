module d2d_adapter #(
  parameter CHANNELS = 16
) (
  input  wire         lclk,
  input  wire         lrst_n,
  input  wire         rclk,
  input  wire         rrst_n,
  output wire [319:0] phy_tx_flit,
  input  wire [319:0] phy_rx_flit,
  input  wire         core_tx_valid,
  output wire         core_tx_ready,
  input  wire [255:0] core_tx_data,
  input  wire [3:0]   core_tx_channel,
  input  wire         core_tx_start,
  input  wire         core_tx_end,
  input  wire [4:0]   core_tx_bytes,
  output wire [15:0]  core_tx_xon,
  output wire         core_rx_valid,
  input  wire [15:0]  core_rx_ready,
  output wire [255:0] core_rx_data,
  output wire [3:0]   core_rx_channel,
  output wire         core_rx_start,
  output wire         core_rx_end,
  output wire [4:0]   core_rx_bytes,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // reset synchronizers
  wire link_reset_n;
  wire reg_reset_n;
  wire session_keep_n;
  wire link_reset;
  wire reg_reset;
  wire session_clear;

  sync_2ff u_link_reset_sync (
    .clk(lclk),
    .d(lrst_n),
    .q(link_reset_n)
  );

  sync_2ff u_reg_reset_sync (
    .clk(rclk),
    .d(rrst_n),
    .q(reg_reset_n)
  );

  // the session number is cleared only by the register-domain reset
  sync_2ff u_session_clear_sync (
    .clk(lclk),
    .d(rrst_n),
    .q(session_keep_n)
  );

  assign link_reset = !link_reset_n;
  assign reg_reset = !reg_reset_n;
  assign session_clear = !session_keep_n;

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // unit connections
  wire         restart_rx;
  wire         restart_tx;
  wire         restart_lost;
  wire         pk_valid;
  wire [255:0] pk_data;
  wire [3:0]   pk_wvalid;
  wire [3:0]   pk_ctrl;
  wire         pk_hold;
  wire         link_open;
  wire         own_start_acked;
  wire [7:0]   outstanding;
  wire         ret_valid;
  wire [47:0]  ret_counts;
  wire         ret_taken;
  wire         credit_in_valid;
  wire [79:0]  credit_in_counts;
  wire [15:0]  far_xon;
  wire [1:0]   cal_group;
  wire [3:0]   cal_xon;
  wire [111:0] occupancy;

  wire         acc_valid;
  wire [255:0] acc_data;
  wire [3:0]   acc_wvalid;
  wire [3:0]   acc_ctrl;
  wire         rcv_ack_valid;
  wire         rcv_nak;
  wire [7:0]   rcv_ack_seq;
  wire         rcv_cal_valid;
  wire [1:0]   rcv_cal_group;
  wire [3:0]   rcv_cal_xon;
  wire         snd_ack_valid;
  wire         snd_nak;
  wire [7:0]   snd_ack_seq;
  wire         rx_running;
  wire [7:0]   far_session;
  wire [7:0]   start_session;
  wire [7:0]   tx_echo;
  wire [7:0]   tx_stream;
  wire [7:0]   bound_stream;
  wire [7:0]   session;

  wire         crc_err;
  wire         seq_err;
  wire         nak_sent;
  wire         nak_rcvd;
  wire         replay_start;
  wire         packer_proto_err;
  wire         tx_link_proto_err;
  wire         rx_link_proto_err;
  wire         queues_proto_err;

  wire [6:0]   xoff_thresh;
  wire [6:0]   xon_thresh;
  wire [3:0]   burst_limit;
  wire [6:0]   ack_batch;
  wire [7:0]   ack_time;
  wire [2:0]   credit_batch;
  wire [7:0]   credit_time;
  wire [9:0]   nak_time;
  wire [11:0]  replay_time;
  wire [9:0]   link_guard;

  tx_packer #(
    .CHANNELS(CHANNELS)
  ) u_tx_packer (
    .clk(lclk),
    .reset_in(link_reset),
    .restart(restart_tx),
    .core_tx_valid(core_tx_valid),
    .core_tx_data(core_tx_data),
    .core_tx_channel(core_tx_channel),
    .core_tx_start(core_tx_start),
    .core_tx_end(core_tx_end),
    .core_tx_bytes(core_tx_bytes),
    .core_tx_ready(core_tx_ready),
    .core_tx_xon(core_tx_xon),
    .burst_limit(burst_limit),
    .far_xon(far_xon),
    .credit_in_valid(credit_in_valid),
    .credit_in_counts(credit_in_counts),
    .ret_valid(ret_valid),
    .ret_counts(ret_counts),
    .ret_taken(ret_taken),
    .link_open(link_open),
    .pk_hold(pk_hold),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_wvalid(pk_wvalid),
    .pk_ctrl(pk_ctrl),
    .proto_err(packer_proto_err)
  );

  tx_link u_tx_link (
    .clk(lclk),
    .reset_in(link_reset),
    .restart(restart_tx),
    .start_session(start_session),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_wvalid(pk_wvalid),
    .pk_ctrl(pk_ctrl),
    .pk_hold(pk_hold),
    .link_open(link_open),
    .own_start_acked(own_start_acked),
    .rcv_ack_valid(rcv_ack_valid),
    .rcv_nak(rcv_nak),
    .rcv_ack_seq(rcv_ack_seq),
    .snd_ack_valid(snd_ack_valid),
    .snd_nak(snd_nak),
    .snd_ack_seq(snd_ack_seq),
    .rx_running(rx_running),
    .bound_stream(bound_stream),
    .cal_group(cal_group),
    .cal_xon(cal_xon),
    .session(session),
    .replay_time(replay_time),
    .tx_echo(tx_echo),
    .tx_stream(tx_stream),
    .phy_tx_flit(phy_tx_flit),
    .outstanding(outstanding),
    .nak_rcvd(nak_rcvd),
    .replay_start(replay_start),
    .proto_err(tx_link_proto_err)
  );

  rx_link u_rx_link (
    .clk(lclk),
    .reset_in(link_reset),
    .phy_rx_flit(phy_rx_flit),
    .ack_batch(ack_batch),
    .ack_time(ack_time),
    .nak_time(nak_time),
    .link_guard(link_guard),
    .session(session),
    .tx_echo(tx_echo),
    .tx_stream(tx_stream),
    .link_open(link_open),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .acc_wvalid(acc_wvalid),
    .acc_ctrl(acc_ctrl),
    .rcv_ack_valid(rcv_ack_valid),
    .rcv_nak(rcv_nak),
    .rcv_ack_seq(rcv_ack_seq),
    .rcv_cal_valid(rcv_cal_valid),
    .rcv_cal_group(rcv_cal_group),
    .rcv_cal_xon(rcv_cal_xon),
    .snd_ack_valid(snd_ack_valid),
    .snd_nak(snd_nak),
    .snd_ack_seq(snd_ack_seq),
    .rx_running(rx_running),
    .bound_stream(bound_stream),
    .far_session(far_session),
    .start_session(start_session),
    .restart_rx(restart_rx),
    .restart_tx(restart_tx),
    .restart_lost(restart_lost),
    .crc_err(crc_err),
    .seq_err(seq_err),
    .nak_sent(nak_sent),
    .proto_err(rx_link_proto_err)
  );

  rx_queues #(
    .CHANNELS(CHANNELS)
  ) u_rx_queues (
    .clk(lclk),
    .reset_in(link_reset),
    .restart_rx(restart_rx),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .acc_wvalid(acc_wvalid),
    .acc_ctrl(acc_ctrl),
    .core_rx_ready(core_rx_ready),
    .credit_batch(credit_batch),
    .credit_time(credit_time),
    .ret_taken(ret_taken),
    .core_rx_valid(core_rx_valid),
    .core_rx_data(core_rx_data),
    .core_rx_channel(core_rx_channel),
    .core_rx_start(core_rx_start),
    .core_rx_end(core_rx_end),
    .core_rx_bytes(core_rx_bytes),
    .occupancy(occupancy),
    .credit_in_valid(credit_in_valid),
    .credit_in_counts(credit_in_counts),
    .ret_valid(ret_valid),
    .ret_counts(ret_counts),
    .proto_err(queues_proto_err)
  );

  fc_calendar #(
    .CHANNELS(CHANNELS)
  ) u_fc_calendar (
    .clk(lclk),
    .reset_in(link_reset),
    .restart_rx(restart_rx),
    .occupancy(occupancy),
    .xoff_thresh(xoff_thresh),
    .xon_thresh(xon_thresh),
    .rcv_cal_valid(rcv_cal_valid),
    .rcv_cal_group(rcv_cal_group),
    .rcv_cal_xon(rcv_cal_xon),
    .cal_group(cal_group),
    .cal_xon(cal_xon),
    .far_xon(far_xon)
  );

  reg_port #(
    .CHANNELS(CHANNELS)
  ) u_reg_port (
    .rclk(rclk),
    .reg_reset_in(reg_reset),
    .clk(lclk),
    .reset_in(link_reset),
    .test_enable(scan_en),
    .session_clear(session_clear),
    .restart_lost(restart_lost),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[11:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .crc_err(crc_err),
    .seq_err(seq_err),
    .nak_sent(nak_sent),
    .nak_rcvd(nak_rcvd),
    .replay_start(replay_start),
    .proto_err({queues_proto_err, rx_link_proto_err, tx_link_proto_err, packer_proto_err}),
    .rx_running(rx_running),
    .own_start_acked(own_start_acked),
    .far_session(far_session),
    .session(session),
    .xoff_thresh(xoff_thresh),
    .xon_thresh(xon_thresh),
    .burst_limit(burst_limit),
    .ack_batch(ack_batch),
    .ack_time(ack_time),
    .credit_batch(credit_batch),
    .credit_time(credit_time),
    .nak_time(nak_time),
    .replay_time(replay_time),
    .link_guard(link_guard)
  );

endmodule
