module tx_link (
  input  wire         clk,
  input  wire         reset_in,
  input  wire         restart,
  input  wire [7:0]   start_session,
  input  wire         pk_valid,
  input  wire [255:0] pk_data,
  input  wire [3:0]   pk_wvalid,
  input  wire [3:0]   pk_ctrl,
  output reg          pk_hold,
  output wire         link_open,
  output reg          own_start_acked,
  input  wire         rcv_ack_valid,
  input  wire         rcv_nak,
  input  wire [7:0]   rcv_ack_seq,
  input  wire         snd_ack_valid,
  input  wire         snd_nak,
  input  wire [7:0]   snd_ack_seq,
  input  wire         rx_running,
  input  wire [7:0]   bound_stream,
  input  wire [1:0]   cal_group,
  input  wire [3:0]   cal_xon,
  input  wire [7:0]   session,
  input  wire [11:0]  replay_time,
  output reg  [7:0]   tx_echo,
  output wire [7:0]   tx_stream,
  output reg  [319:0] phy_tx_flit,
  output wire [7:0]   outstanding,
  output reg          nak_rcvd,
  output reg          replay_start,
  output reg          proto_err
);

  reg reset;

  always @(posedge clk) begin
    reset <= reset_in;
  end

  wire clear;

  assign clear = reset | restart;

  reg [7:0]   next_seq;
  reg [7:0]   oldest;
  reg         start_pending;
  reg         replaying;
  reg [7:0]   replay_ptr;
  reg         fetch_valid;
  reg         replay_valid;
  reg [11:0]  timer;
  reg         timer_expired;
  reg         head_valid;
  reg         spare_valid;
  reg [263:0] head_flit;
  reg [263:0] spare_flit;
  reg         fetch_start;
  reg         replay_start_word;

  // window of a received ack or nak
  wire [7:0] from_oldest;
  wire [7:0] to_next;
  wire [7:0] ack_seq_next;
  wire [7:0] oldest_next;

  assign from_oldest = rcv_ack_seq - oldest;
  assign to_next = next_seq - rcv_ack_seq;
  assign ack_seq_next = rcv_ack_seq + 8'd1;
  assign oldest_next = oldest + 8'd1;

  // both distances stay within 128 exactly when the number lies in the window, because
  // they add up to the outstanding count, which never exceeds 128
  wire from_oldest_low;
  wire from_oldest_half;
  wire to_next_low;
  wire to_next_half;
  wire to_next_zero;
  wire ack_in_window;
  wire nak_in_window;

  assign from_oldest_low = ~from_oldest[7];
  assign from_oldest_half = from_oldest == 8'd128;
  assign to_next_low = ~to_next[7];
  assign to_next_half = to_next == 8'd128;
  assign to_next_zero = to_next == 8'd0;
  assign ack_in_window = (from_oldest_low | from_oldest == 8'd255) & ~to_next_zero & (to_next_low | to_next_half | to_next == 8'd129) & ~(from_oldest == 8'd127 & to_next == 8'd129);
  assign nak_in_window = (from_oldest_low | from_oldest_half) & (to_next_low | to_next_half) & ~(from_oldest_half & to_next_half);

  wire nak_seen;
  wire ack_seen;
  wire ack_progress;
  wire nak_accept;
  wire nak_progress;
  wire nak_replay;
  wire progress;
  wire window_error;

  assign nak_seen = rcv_ack_valid & rcv_nak;
  assign ack_seen = rcv_ack_valid & ~rcv_nak;
  assign ack_progress = ack_seen & ack_in_window & (from_oldest != 8'd255);
  assign nak_accept = nak_seen & nak_in_window;
  assign nak_progress = nak_accept & (from_oldest != 8'd0);
  assign nak_replay = nak_accept & ~to_next_zero;
  assign progress = ack_progress | nak_progress;
  assign window_error = (ack_seen & ~ack_in_window) | (nak_seen & ~nak_in_window);

  // replay store port
  // a nak reads its number at once, before the window check is known, so that the
  // store samples the address at the next edge. a nak outside the window wastes the slot,
  // but one for the next number does not, or naks repeated every cycle would stop new flits.
  wire nak_fetch;
  wire empty;
  wire full;
  wire timeout;
  wire replay_more;
  wire fetch;
  wire replay_busy;
  wire send_start;
  wire send_new;
  wire send;
  wire [6:0] fetch_seq;
  wire [6:0] store_address;

  assign nak_fetch = nak_seen & (rcv_ack_seq != next_seq);
  assign empty = next_seq == oldest;
  assign full = (next_seq[7] != oldest[7]) & (next_seq[6:0] == oldest[6:0]);
  assign timeout = timer_expired & ~rcv_ack_valid;
  assign replay_more = replaying & (replay_ptr != next_seq);
  assign fetch = nak_fetch | timeout | replay_more;
  assign replay_busy = fetch | fetch_valid | replay_valid;
  assign send_start = start_pending & ~replay_busy & ~clear;
  // nothing follows the link start until it is acknowledged, credit words included
  assign send_new = head_valid & own_start_acked & ~replay_busy & ~full & ~clear;
  assign send = send_start | send_new;
  assign fetch_seq = nak_fetch ? rcv_ack_seq[6:0] : (timeout ? oldest[6:0] : replay_ptr[6:0]);
  assign store_address = fetch ? fetch_seq : next_seq[6:0];

  // transmit stream
  reg [7:0] stream;

  always @(posedge clk) begin
    if (reset) begin
      tx_echo <= 8'd0;
      stream <= 8'd0;
    end else if (restart) begin
      tx_echo <= start_session;
      stream <= stream + 8'd1;
    end
  end

  // new flit or link start
  wire [263:0] new_words;
  wire [271:0] new_flit;
  wire [271:0] replay_flit;

  assign new_words = start_pending ? {4'b0001, 4'b0001, 192'd0, 3'b011, 37'd0, stream, tx_echo, session} : head_flit;
  assign tx_stream = stream;
  assign new_flit = {new_words[263:256], next_seq, new_words[255:0]};

  replay_buffer u_store (
    .clk(clk),
    .enable(fetch | send),
    .write(send),
    .address(store_address),
    .write_data(new_flit),
    .read_data(replay_flit)
  );

  // sequence and window state
  always @(posedge clk) begin
    if (clear) begin
      next_seq <= 8'd0;
      oldest <= 8'd0;
      start_pending <= 1'b1;
      own_start_acked <= 1'b0;
    end else begin
      if (send) begin
        next_seq <= next_seq + 8'd1;
      end
      if (ack_progress) begin
        oldest <= ack_seq_next;
      end else if (nak_progress) begin
        oldest <= rcv_ack_seq;
      end
      if (send_start) begin
        start_pending <= 1'b0;
      end
      if (progress) begin
        own_start_acked <= 1'b1;
      end
    end
  end

  // replay control
  always @(posedge clk) begin
    if (clear) begin
      replaying <= 1'b0;
      fetch_valid <= 1'b0;
      replay_valid <= 1'b0;
      fetch_start <= 1'b0;
      replay_start_word <= 1'b0;
    end else begin
      replay_valid <= fetch_valid;
      fetch_start <= fetch & ~own_start_acked;
      replay_start_word <= fetch_start;
      if (nak_seen) begin
        fetch_valid <= nak_replay;
        if (nak_accept) begin
          replaying <= nak_replay;
        end
      end else if (timeout) begin
        fetch_valid <= 1'b1;
        replaying <= 1'b1;
      end else begin
        fetch_valid <= replay_more;
        replaying <= replay_more;
      end
    end
  end

  // an acknowledgment that overtakes the replay lifts the pointer to the new oldest flit.
  // when that is next_seq, replay_more falls and the replay ends. the read already issued
  // for a freed flit still goes out.
  wire [7:0] ptr_from_oldest;
  wire       ack_passes_ptr;

  assign ptr_from_oldest = replay_ptr - oldest;
  assign ack_passes_ptr = replaying & ack_progress & (ptr_from_oldest <= from_oldest);

  always @(posedge clk) begin
    if (nak_seen) begin
      if (nak_replay) begin
        replay_ptr <= ack_seq_next;
      end
    end else if (timeout) begin
      replay_ptr <= oldest_next;
    end else if (ack_passes_ptr) begin
      replay_ptr <= ack_seq_next;
    end else if (replay_more) begin
      replay_ptr <= replay_ptr + 8'd1;
    end
  end

  // replay timer
  wire timer_clear;
  wire [11:0] timer_limit;

  assign timer_clear = empty | progress | nak_replay | timeout;
  assign timer_limit = (replay_time == 12'd0) ? 12'd1 : replay_time;

  always @(posedge clk) begin
    if (clear) begin
      timer <= 12'd0;
      timer_expired <= 1'b0;
    end else begin
      if (timer_clear) begin
        timer <= 12'd0;
      end else if (timer != 12'hFFF) begin
        timer <= timer + 12'd1;
      end
      timer_expired <= ~timer_clear & (timer >= timer_limit);
    end
  end

  // two-entry input buffer
  // pk_hold comes from a register, so one flit can still arrive after the stage stops.
  wire take;
  wire head_valid_next;
  wire spare_valid_next;

  assign take = pk_valid & ~pk_hold;
  assign head_valid_next = send_new ? (spare_valid | take) : (head_valid | take);
  assign spare_valid_next = send_new ? (spare_valid & take) : (spare_valid | (head_valid & take));

  always @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pk_hold <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      pk_hold <= head_valid_next & spare_valid_next;
    end
  end

  always @(posedge clk) begin
    if (send_new | ~head_valid) begin
      head_flit <= spare_valid ? spare_flit : {pk_ctrl, pk_wvalid, pk_data};
    end
    if (take) begin
      spare_flit <= {pk_ctrl, pk_wvalid, pk_data};
    end
  end

  // flit select and link-field merge
  reg [287:0] select_flit;

  wire [15:0]  link_fields;
  wire [271:0] select_body;
  wire         start_select;
  wire [7:0]   far_number;

  assign link_fields = {cal_xon, cal_group, snd_ack_seq, snd_nak & rx_running, snd_ack_valid & rx_running};
  assign select_body = replay_valid ? replay_flit : (send ? new_flit : 272'd0);

  // the far stream number of a link start is filled in as it leaves, replays included. a read
  // issued while the link start is unacknowledged can only be the link start
  assign start_select = send_start | (replay_valid & replay_start_word);
  assign far_number = start_select ? bound_stream : select_body[31:24];

  always @(posedge clk) begin
    select_flit <= {link_fields, select_body[271:32], far_number, select_body[23:0]};
  end

  // crc first stage
  wire [191:0] terms;
  wire [31:0]  preset_term;

  crc32_terms u_crc (
    .message(select_flit),
    .terms(terms),
    .preset_term(preset_term)
  );

  reg [287:0] crc_flit;
  reg [191:0] crc_terms;

  always @(posedge clk) begin
    crc_flit <= select_flit;
    crc_terms <= terms;
  end

  // crc second stage into the pin register
  wire [31:0] crc;

  assign crc = preset_term ^ crc_terms[31:0] ^ crc_terms[63:32] ^ crc_terms[95:64] ^ crc_terms[127:96] ^ crc_terms[159:128] ^ crc_terms[191:160];

  always @(posedge clk) begin
    if (reset) begin
      phy_tx_flit <= {32'd0, preset_term, 256'd0};
    end else begin
      phy_tx_flit <= {crc_flit[287:256], crc, crc_flit[255:0]};
    end
  end

  // events
  always @(posedge clk) begin
    if (clear) begin
      nak_rcvd <= 1'b0;
      replay_start <= 1'b0;
      proto_err <= 1'b0;
    end else begin
      nak_rcvd <= nak_seen;
      replay_start <= nak_replay | timeout;
      // fields that arrive before our link start has gone out were made for an older
      // stream and count no error
      proto_err <= window_error & ~start_pending;
    end
  end

  // new flits wait until the far end has acknowledged the link start. a far end that
  // missed it is still running the old session and would take them by number.
  assign link_open = own_start_acked;

  assign outstanding = next_seq - oldest;

endmodule
