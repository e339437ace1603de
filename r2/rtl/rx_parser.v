module rx_parser (
  input clk,
  input clear,
  input abort,
  input flit_valid,
  input [255:0] flit_data,
  input [3:0] flit_wvalid,
  input [3:0] flit_ctrl,
  output reg [3:0] lane_valid,
  output reg [3:0] lane_new,
  output reg [15:0] lane_slot,
  output reg old_complete,
  output reg old_end,
  output reg [4:0] old_bytes,
  output reg new_start,
  output reg new_first,
  output reg [3:0] new_channel,
  output reg new_complete,
  output reg new_end,
  output reg [4:0] new_bytes,
  output reg new_open,
  output reg credit_valid,
  output reg [3:0] credit_slots,
  output reg error
);

  // burst state between flits
  reg burst_open;
  reg [3:0] burst_channel;
  reg burst_first;
  reg [1:0] next_lane;
  reg segment_open;
  reg segment_drop;

  // slot scan variables
  reg open;
  reg [3:0] channel;
  reg first;
  reg [1:0] lane;
  reg in_segment;
  reg drop;
  reg started;
  reg [3:0] used;
  reg conflict;
  reg credit_seen;
  reg [63:48] word;
  reg is_data;
  reg is_boundary;
  reg is_credit;
  reg is_other;
  reg accepted;
  reg close;
  reg close_end;
  reg [4:0] close_bytes;
  reg opens;

  reg [3:0] next_lane_valid;
  reg [3:0] next_lane_new;
  reg [15:0] next_lane_slot;
  reg next_old_complete;
  reg next_old_end;
  reg [4:0] next_old_bytes;
  reg next_new_first;
  reg [3:0] next_new_channel;
  reg next_new_complete;
  reg next_new_end;
  reg [4:0] next_new_bytes;
  reg [3:0] next_credit_slots;
  reg next_error;

  integer s;

  // walk the four slots in stream order
  always @* begin
    open = burst_open;
    channel = burst_channel;
    first = burst_first;
    lane = next_lane;
    in_segment = segment_open;
    drop = segment_drop;
    started = 1'b0;
    used = 4'b0000;
    conflict = 1'b0;
    credit_seen = 1'b0;
    next_lane_valid = 4'b0000;
    next_lane_new = 4'b0000;
    next_lane_slot = 16'b0;
    next_old_complete = 1'b0;
    next_old_end = 1'b0;
    next_old_bytes = 5'd0;
    next_new_first = 1'b0;
    next_new_channel = 4'd0;
    next_new_complete = 1'b0;
    next_new_end = 1'b0;
    next_new_bytes = 5'd0;
    next_credit_slots = 4'b0000;
    next_error = 1'b0;

    for (s = 0; s < 4; s = s + 1) begin
      word = flit_data[64*s+48 +: 16];
      is_data = flit_valid && flit_wvalid[s] && !flit_ctrl[s];
      is_boundary = flit_valid && flit_wvalid[s] && flit_ctrl[s] && word[63:61] == 3'b001;
      is_credit = flit_valid && flit_wvalid[s] && flit_ctrl[s] && word[63:61] == 3'b010;
      is_other = flit_valid && flit_wvalid[s] && flit_ctrl[s] && !is_boundary && !is_credit;
      close = word[60];
      close_end = word[59];
      close_bytes = word[59] ? word[58:54] : 5'd0;
      opens = word[53];
      accepted = is_boundary && close == open && (close || opens);

      // data word
      // a word whose lane is already taken in this flit breaks the slot rule
      // and is dropped, and if it starts a segment the whole segment goes
      if (is_data && !open)
        next_error = 1'b1;
      if (is_data && open) begin
        conflict = used[lane];
        if (lane == 2'd0) begin
          if (in_segment && !drop && started)
            next_new_complete = 1'b1;
          if (in_segment && !drop && !started)
            next_old_complete = 1'b1;
          if (!conflict) begin
            started = 1'b1;
            next_new_first = first;
            next_new_channel = channel;
          end
          drop = conflict;
          first = 1'b0;
        end
        if (conflict)
          next_error = 1'b1;
        if (!conflict && !drop) begin
          next_lane_valid[lane] = 1'b1;
          next_lane_new[lane] = started;
          next_lane_slot[4*lane + s] = 1'b1;
        end
        used[lane] = 1'b1;
        in_segment = 1'b1;
        lane = lane + 2'd1;
      end

      // boundary word
      // an open without a close while a burst is open is ignored like a
      // close without an open burst
      if (is_boundary && !accepted)
        next_error = 1'b1;
      if (accepted) begin
        if (close && in_segment && !drop && started) begin
          next_new_complete = 1'b1;
          next_new_end = close_end;
          next_new_bytes = close_bytes;
        end
        if (close && in_segment && !drop && !started) begin
          next_old_complete = 1'b1;
          next_old_end = close_end;
          next_old_bytes = close_bytes;
        end
        in_segment = 1'b0;
        open = opens;
        if (opens) begin
          channel = word[51:48];
          first = word[52];
          lane = 2'd0;
          drop = 1'b0;
        end
      end

      // accepted boundary and credit words carry credit counts
      if (accepted || is_credit) begin
        credit_seen = 1'b1;
        next_credit_slots[s] = 1'b1;
      end

      if (is_other)
        next_error = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      burst_open <= 1'b0;
      burst_channel <= 4'd0;
      burst_first <= 1'b0;
      next_lane <= 2'd0;
      segment_open <= 1'b0;
      segment_drop <= 1'b0;
      lane_valid <= 4'b0000;
      new_start <= 1'b0;
      old_complete <= 1'b0;
      new_complete <= 1'b0;
      new_open <= 1'b0;
      credit_valid <= 1'b0;
      error <= 1'b0;
    end else begin
      burst_open <= open;
      burst_channel <= channel;
      burst_first <= first;
      next_lane <= lane;
      segment_open <= in_segment;
      segment_drop <= drop;
      lane_valid <= next_lane_valid;
      new_start <= started;
      old_complete <= next_old_complete;
      new_complete <= next_new_complete;
      new_open <= started && in_segment && !drop;
      credit_valid <= credit_seen && !abort;
      error <= next_error;
    end
  end

  // fields qualified by the flags above
  always @(posedge clk) begin
    lane_new <= next_lane_new;
    lane_slot <= next_lane_slot;
    old_end <= next_old_end;
    old_bytes <= next_old_bytes;
    new_first <= next_new_first;
    new_channel <= next_new_channel;
    new_end <= next_new_end;
    new_bytes <= next_new_bytes;
    credit_slots <= next_credit_slots;
  end

endmodule
