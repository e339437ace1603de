module reg_file #(
  parameter CHANNELS = 16
) (
  input  wire        clk,
  input  wire        reset_in,
  input  wire        test_enable,
  input  wire        session_clear,
  input  wire        restart_lost,
  input  wire        request,
  input  wire        request_write,
  input  wire [7:0]  request_addr,
  input  wire [11:0] request_wdata,
  output reg         acknowledge,
  output reg  [31:0] read_data,
  input  wire        crc_err,
  input  wire        seq_err,
  input  wire        nak_sent,
  input  wire        nak_rcvd,
  input  wire        replay_start,
  input  wire [3:0]  proto_err,
  input  wire        rx_running,
  input  wire        own_start_acked,
  input  wire [7:0]  far_session,
  output reg  [7:0]  session,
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

  localparam ROWS = 512 / CHANNELS;
  localparam XOFF_LEVEL = 3 * ROWS / 4;
  localparam XON_LEVEL = ROWS / 2;
  localparam [6:0] XOFF_RESET = XOFF_LEVEL[6:0];
  localparam [6:0] XON_RESET = XON_LEVEL[6:0];
  localparam [31:0] ID = 32'hd2da0200 + CHANNELS;

  reg reset;
  reg clear;

  always @(posedge clk) begin
    reset <= reset_in;
    clear <= session_clear;
  end

  // session number, changed only at a link reset exit
  wire       leave;
  wire [7:0] session_step;
  reg        session_restart;
  reg        left_reset;

  assign leave = reset && !reset_in;
  assign session_step = (session == 8'hff) ? 8'd1 : session + 8'd1;

  always @(posedge clk) begin
    left_reset <= leave;
  end

  // a register-domain reset takes effect at the next link reset exit, so a running link
  // keeps the session that its far end has bound to
  // The exit consumes the request. The register-domain reset of a combined release can leave its
  // synchronizer up to two cycles after the link's, so session_clear is not taken in the exit cycle
  // or the one after it.
  always @(posedge clk) begin
    if (leave) begin
      session_restart <= 1'b0;
    end else if (session_clear && !left_reset) begin
      session_restart <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (leave) begin
      session <= (session_restart || clear) ? 8'd1 : session_step;
    end
  end

  // one access per forwarded request
  wire serve;
  wire write;

  assign serve = request && !acknowledge && !reset;
  assign write = serve && request_write;

  always @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // settings
  reg_setting #(.WIDTH(7), .RESET_VALUE(XOFF_RESET)) u_xoff_thresh (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h04), .wdata(request_wdata[6:0]), .value(xoff_thresh)
  );

  reg_setting #(.WIDTH(7), .RESET_VALUE(XON_RESET)) u_xon_thresh (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h08), .wdata(request_wdata[6:0]), .value(xon_thresh)
  );

  reg_setting #(.WIDTH(4), .RESET_VALUE(4'd8)) u_burst_limit (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h0c), .wdata(request_wdata[3:0]), .value(burst_limit)
  );

  reg_setting #(.WIDTH(7), .RESET_VALUE(7'd16)) u_ack_batch (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h10), .wdata(request_wdata[6:0]), .value(ack_batch)
  );

  reg_setting #(.WIDTH(8), .RESET_VALUE(8'd8)) u_ack_time (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h14), .wdata(request_wdata[7:0]), .value(ack_time)
  );

  reg_setting #(.WIDTH(3), .RESET_VALUE(3'd7)) u_credit_batch (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h18), .wdata(request_wdata[2:0]), .value(credit_batch)
  );

  reg_setting #(.WIDTH(8), .RESET_VALUE(8'd16)) u_credit_time (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h1c), .wdata(request_wdata[7:0]), .value(credit_time)
  );

  reg_setting #(.WIDTH(10), .RESET_VALUE(10'd96)) u_nak_time (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h20), .wdata(request_wdata[9:0]), .value(nak_time)
  );

  reg_setting #(.WIDTH(12), .RESET_VALUE(12'd256)) u_replay_time (
    .clk(clk), .test_enable(test_enable), .reset(reset),
    .write(write && request_addr == 8'h24), .wdata(request_wdata[11:0]), .value(replay_time)
  );

  // the guard serves the link exits, so only the register-domain reset returns it
  reg_setting #(.WIDTH(10), .RESET_VALUE(10'd128)) u_link_guard (
    .clk(clk), .test_enable(test_enable), .reset(clear),
    .write(write && request_addr == 8'h2c), .wdata(request_wdata[9:0]), .value(link_guard)
  );

  // error counters, events registered where they arrive
  reg       crc_event;
  reg       seq_event;
  reg       nak_sent_event;
  reg       nak_rcvd_event;
  reg       replay_event;
  reg [2:0] proto_events;
  reg       restart_event;

  always @(posedge clk) begin
    if (reset) begin
      crc_event <= 1'b0;
      seq_event <= 1'b0;
      nak_sent_event <= 1'b0;
      nak_rcvd_event <= 1'b0;
      replay_event <= 1'b0;
      proto_events <= 3'd0;
      restart_event <= 1'b0;
    end else begin
      crc_event <= crc_err;
      seq_event <= seq_err;
      nak_sent_event <= nak_sent;
      nak_rcvd_event <= nak_rcvd;
      replay_event <= replay_start;
      proto_events <= {2'b00, proto_err[0]} + {2'b00, proto_err[1]} + {2'b00, proto_err[2]} + {2'b00, proto_err[3]};
      restart_event <= restart_lost;
    end
  end

  wire [15:0] crc_errors;
  wire [15:0] seq_errors;
  wire [15:0] naks_sent;
  wire [15:0] naks_received;
  wire [15:0] replays;
  wire [15:0] protocol_errors;
  wire [15:0] link_restarts;

  reg_counter u_crc_errors (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h40), .events({2'b00, crc_event}), .count(crc_errors)
  );

  reg_counter u_seq_errors (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h44), .events({2'b00, seq_event}), .count(seq_errors)
  );

  reg_counter u_naks_sent (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h48), .events({2'b00, nak_sent_event}), .count(naks_sent)
  );

  reg_counter u_naks_received (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h4c), .events({2'b00, nak_rcvd_event}), .count(naks_received)
  );

  reg_counter u_replays (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h50), .events({2'b00, replay_event}), .count(replays)
  );

  reg_counter u_protocol_errors (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h54), .events(proto_events), .count(protocol_errors)
  );

  reg_counter u_link_restarts (
    .clk(clk), .reset(reset), .clear(write && request_addr == 8'h58), .events({2'b00, restart_event}), .count(link_restarts)
  );

  // read data, held until the next access
  reg [31:0] selected;

  always @* begin
    case (request_addr)
      8'h00: selected = ID;
      8'h04: selected = {25'd0, xoff_thresh};
      8'h08: selected = {25'd0, xon_thresh};
      8'h0c: selected = {28'd0, burst_limit};
      8'h10: selected = {25'd0, ack_batch};
      8'h14: selected = {24'd0, ack_time};
      8'h18: selected = {29'd0, credit_batch};
      8'h1c: selected = {24'd0, credit_time};
      8'h20: selected = {22'd0, nak_time};
      8'h24: selected = {20'd0, replay_time};
      8'h28: selected = {8'd0, far_session, session, 6'd0, own_start_acked, rx_running};
      8'h2c: selected = {22'd0, link_guard};
      8'h40: selected = {16'd0, crc_errors};
      8'h44: selected = {16'd0, seq_errors};
      8'h48: selected = {16'd0, naks_sent};
      8'h4c: selected = {16'd0, naks_received};
      8'h50: selected = {16'd0, replays};
      8'h54: selected = {16'd0, protocol_errors};
      8'h58: selected = {16'd0, link_restarts};
      default: selected = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (serve) begin
      read_data <= selected;
    end
  end

endmodule
