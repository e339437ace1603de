module reg_port #(
  parameter CHANNELS = 16
) (
  input  wire        rclk,
  input  wire        reg_reset_in,
  input  wire        clk,
  input  wire        reset_in,
  input  wire        test_enable,
  input  wire        session_clear,
  input  wire        restart_lost,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [11:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  input  wire        crc_err,
  input  wire        seq_err,
  input  wire        nak_sent,
  input  wire        nak_rcvd,
  input  wire        replay_start,
  input  wire [3:0]  proto_err,
  input  wire        rx_running,
  input  wire        own_start_acked,
  input  wire [7:0]  far_session,
  output wire [7:0]  session,
  output wire [6:0]  xoff_thresh,
  output wire [6:0]  xon_thresh,
  output wire [3:0]  burst_limit,
  output wire [6:0]  ack_batch,
  output wire [7:0]  ack_time,
  output wire [2:0]  credit_batch,
  output wire [7:0]  credit_time,
  output wire [9:0]  nak_time,
  output wire [11:0] replay_time,
  output wire [9:0]  link_guard
);

  reg reg_reset;

  always @(posedge rclk) begin
    reg_reset <= reg_reset_in;
  end

  // boundary registers
  reg        req_in;
  reg        write_in;
  reg [7:0]  addr_in;
  reg [11:0] wdata_in;

  always @(posedge rclk) begin
    if (reg_reset) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always @(posedge rclk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // request forwarded to the link clock, with its fields held until the next one
  reg        forward;
  reg        held_write;
  reg [7:0]  held_addr;
  reg [11:0] held_wdata;
  wire       link_ack;
  wire       link_ack_seen;
  wire [31:0] link_rdata;
  wire       start;

  // the next request waits until the link side has dropped its acknowledge
  assign start = req_in && !reg_ack && !forward && !link_ack_seen;

  always @(posedge rclk) begin
    if (reg_reset) begin
      forward <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        forward <= 1'b1;
      end else if (link_ack_seen) begin
        forward <= 1'b0;
      end
      if (forward && link_ack_seen) begin
        reg_ack <= 1'b1;
      end else if (!req_in) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always @(posedge rclk) begin
    if (start) begin
      held_write <= write_in;
      held_addr <= addr_in;
      held_wdata <= wdata_in;
    end
  end

  // read data is stable while the link acknowledge is seen
  always @(posedge rclk) begin
    if (forward && link_ack_seen) begin
      reg_rdata <= link_rdata;
    end
  end

  wire request_seen;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(forward),
    .q(request_seen)
  );

  sync_2ff u_ack_sync (
    .clk(rclk),
    .d(link_ack),
    .q(link_ack_seen)
  );

  reg_file #(
    .CHANNELS(CHANNELS)
  ) u_file (
    .clk(clk),
    .reset_in(reset_in),
    .test_enable(test_enable),
    .session_clear(session_clear),
    .restart_lost(restart_lost),
    .request(request_seen),
    .request_write(held_write),
    .request_addr(held_addr),
    .request_wdata(held_wdata),
    .acknowledge(link_ack),
    .read_data(link_rdata),
    .crc_err(crc_err),
    .seq_err(seq_err),
    .nak_sent(nak_sent),
    .nak_rcvd(nak_rcvd),
    .replay_start(replay_start),
    .proto_err(proto_err),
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
