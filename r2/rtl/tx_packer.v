module tx_packer #(
  parameter CHANNELS = 16
) (
  input  wire         clk,
  input  wire         reset_in,
  input  wire         restart,
  input  wire         core_tx_valid,
  input  wire [255:0] core_tx_data,
  input  wire [3:0]   core_tx_channel,
  input  wire         core_tx_start,
  input  wire         core_tx_end,
  input  wire [4:0]   core_tx_bytes,
  output wire         core_tx_ready,
  output wire [15:0]  core_tx_xon,
  input  wire [3:0]   burst_limit,
  input  wire [15:0]  far_xon,
  input  wire         credit_in_valid,
  input  wire [79:0]  credit_in_counts,
  input  wire         ret_valid,
  input  wire [47:0]  ret_counts,
  output wire         ret_taken,
  input  wire         link_open,
  input  wire         pk_hold,
  output wire         pk_valid,
  output wire [255:0] pk_data,
  output wire [3:0]   pk_wvalid,
  output wire [3:0]   pk_ctrl,
  output reg          proto_err
);

  // a restart clears the packer exactly as a link reset does
  wire reset_fast;
  reg  reset;

  assign reset_fast = reset_in || restart;

  always @(posedge clk) begin
    reset <= reset_fast;
  end

  // staged segments
  wire         head_valid;
  wire [15:0]  head_select;
  wire [3:0]   head_channel;
  wire         head_start;
  wire         head_end;
  wire [4:0]   head_bytes;
  wire [2:0]   head_words;
  wire         head_drop;
  wire [255:0] head_data;
  wire         pop;

  tx_staging #(
    .CHANNELS(CHANNELS)
  ) u_staging (
    .clk(clk),
    .reset(reset),
    .reset_fast(reset_fast),
    .link_open(link_open),
    .core_tx_valid(core_tx_valid),
    .core_tx_data(core_tx_data),
    .core_tx_channel(core_tx_channel),
    .core_tx_start(core_tx_start),
    .core_tx_end(core_tx_end),
    .core_tx_bytes(core_tx_bytes),
    .core_tx_ready(core_tx_ready),
    .pop(pop),
    .head_valid(head_valid),
    .head_select(head_select),
    .head_channel(head_channel),
    .head_start(head_start),
    .head_end(head_end),
    .head_bytes(head_bytes),
    .head_words(head_words),
    .head_drop(head_drop),
    .head_data(head_data)
  );

  // credits; received counts are only valid once the own link start is acknowledged
  reg  [15:0] sent_select;
  wire [15:0] credit_one;
  wire [15:0] credit_two;

  tx_credits #(
    .CHANNELS(CHANNELS)
  ) u_credits (
    .clk(clk),
    .clear(reset),
    .sent_select(sent_select),
    .return_valid(credit_in_valid && link_open),
    .return_counts(credit_in_counts),
    .far_xon(far_xon),
    .credit_one(credit_one),
    .credit_two(credit_two),
    .core_tx_xon(core_tx_xon)
  );

  // the spend of the segment taken last cycle is not yet in the counters
  wire credit_ok;

  assign credit_ok = |(head_select & ((sent_select & credit_two) | (~sent_select & credit_one)));

  // staging decision: one unit per cycle into the unit register
  reg         burst_open;
  reg  [3:0]  burst_channel;
  reg  [3:0]  burst_count;
  reg         last_end;
  reg  [4:0]  last_bytes;
  reg         continue_ok;

  reg         unit_valid;
  reg         unit_control;
  reg  [2:0]  unit_words;
  reg  [63:0] unit_word;
  reg [255:0] unit_data;
  wire        unit_go;
  wire        advance;

  wire segment;
  wire continues;
  wire idle_close;
  wire credit_only;
  wire take;
  wire boundary_taken;

  assign advance = !unit_valid || unit_go;
  assign segment = head_valid && !head_drop && credit_ok;
  assign continues = continue_ok && (head_channel == burst_channel) && !head_start;
  assign idle_close = !segment && burst_open;
  assign credit_only = !segment && !burst_open && ret_valid;
  assign take = advance && segment;
  assign boundary_taken = advance && ((segment && !continues) || idle_close);
  assign ret_taken = boundary_taken || (advance && credit_only);
  assign pop = take || (head_valid && head_drop);

  // control words
  wire        close_end;
  wire [63:0] boundary_word;
  wire [63:0] credit_word;

  assign close_end = burst_open && last_end;
  assign boundary_word = {3'b001, burst_open, close_end, close_end ? last_bytes : 5'd0, segment, segment && head_start, segment ? head_channel : 4'd0, ret_counts};
  assign credit_word = {3'b010, 13'd0, ret_counts};

  always @(posedge clk) begin
    if (reset) begin
      unit_valid <= 1'b0;
      sent_select <= 16'd0;
      proto_err <= 1'b0;
    end else begin
      if (advance) begin
        unit_valid <= segment || idle_close || credit_only;
      end
      sent_select <= {16{take}} & head_select;
      proto_err <= head_valid && head_drop;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      unit_control <= !(segment && continues);
      unit_words <= segment ? head_words : 3'd0;
      unit_word <= (segment || idle_close) ? boundary_word : credit_word;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      unit_data <= head_data;
    end
  end

  // burst state with next values prepared for both outcomes
  wire [3:0] limit;
  wire [3:0] count_continued;
  wire       more_continued;
  wire       more_opened;

  assign limit = (burst_limit == 4'd0) ? 4'd1 : (burst_limit > 4'd8) ? 4'd8 : burst_limit;
  assign count_continued = burst_count + 4'd1;
  assign more_continued = (count_continued < limit);
  assign more_opened = (limit != 4'd1);

  always @(posedge clk) begin
    if (reset) begin
      burst_open <= 1'b0;
      burst_count <= 4'd0;
      last_end <= 1'b0;
      continue_ok <= 1'b0;
    end else if (take) begin
      burst_open <= 1'b1;
      burst_count <= continues ? count_continued : 4'd1;
      last_end <= head_end;
      continue_ok <= !head_end && (continues ? more_continued : more_opened);
    end else if (advance && idle_close) begin
      burst_open <= 1'b0;
      continue_ok <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      burst_channel <= head_channel;
      last_bytes <= head_bytes;
    end
  end

  // slot planning of the registered unit
  reg  [1:0] fill;
  reg  [3:0] lanes;
  reg  [3:0] open_entry;
  reg  [2:0] filled;
  wire       taken;
  wire       room;
  wire       flush;
  wire       place;

  // a unit touches at most two flit entries, so two completed entries leave room for it
  assign room = !filled[2] && !(filled[1] && filled[0]);
  assign unit_go = unit_valid && room;
  assign flush = !unit_valid && (fill != 2'd0) && room;
  assign place = unit_go || flush;

  wire [2:0] data_start;
  wire [3:0] lanes_open;

  assign data_start = {1'b0, fill} + {2'b00, unit_control};
  assign lanes_open = data_start[2] ? 4'd0 : lanes;

  reg [3:0] hit;
  reg [1:0] first_hit;
  reg       conflict;
  reg [2:0] data_position [0:3];
  reg [3:0] unit_end;
  reg [1:0] completed;
  reg [3:0] lanes_next;
  integer   i;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      hit[i] = (i < unit_words) && ({1'b0, data_start} + i[3:0] < 4'd4) && lanes_open[i];
    end
    conflict = |hit;
    first_hit = hit[0] ? 2'd0 : hit[1] ? 2'd1 : hit[2] ? 2'd2 : 2'd3;

    // a lane already used ends the flit and moves the rest of the segment to the next one
    for (i = 0; i < 4; i = i + 1) begin
      if (conflict && i >= first_hit) begin
        data_position[i] = 3'd4 + i[2:0] - {1'b0, first_hit};
      end else begin
        data_position[i] = data_start + i[2:0];
      end
    end

    if (!unit_valid) begin
      unit_end = 4'd4;
    end else if (conflict) begin
      unit_end = 4'd4 + {1'b0, unit_words} - {2'b00, first_hit};
    end else begin
      unit_end = {1'b0, data_start} + {1'b0, unit_words};
    end
    completed = unit_end[3] ? 2'd2 : unit_end[2] ? 2'd1 : 2'd0;

    for (i = 0; i < 4; i = i + 1) begin
      lanes_next[i] = ((completed == 2'd0) && lanes[i]) || ((i < unit_words) && ({1'b0, data_position[i][2]} == completed));
    end
  end

  // slot selects for the open entry and the one after it
  reg [2:0]  source_position [0:4];
  reg [4:0]  source_placed;
  reg [79:0] select;
  reg [3:0]  complete;
  reg [3:0]  next_entry;
  integer    e;
  integer    j;
  integer    s;

  always @* begin
    source_position[0] = {1'b0, fill};
    source_placed[0] = unit_go && unit_control;
    for (s = 0; s < 4; s = s + 1) begin
      source_position[1+s] = data_position[s];
      source_placed[1+s] = unit_go && (s < unit_words);
    end

    next_entry = {open_entry[2:0], open_entry[3]};
    for (e = 0; e < 4; e = e + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        for (s = 0; s < 5; s = s + 1) begin
          select[20*e+5*j+s] = source_placed[s] && ((open_entry[e] && (source_position[s] == j[2:0])) || (next_entry[e] && (source_position[s] == j[2:0] + 3'd4)));
        end
      end
      complete[e] = place && ((open_entry[e] && (completed != 2'd0)) || (next_entry[e] && (completed == 2'd2)));
    end
  end

  reg         slot_valid;
  reg [79:0]  slot_select;
  reg [3:0]   slot_complete;
  reg [63:0]  slot_word;
  reg [255:0] slot_data;

  always @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= place;
    end
  end

  always @(posedge clk) begin
    slot_select <= select;
    slot_complete <= complete;
    if (unit_go) begin
      slot_word <= unit_word;
      slot_data <= unit_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fill <= 2'd0;
      lanes <= 4'd0;
      open_entry <= 4'b0001;
      filled <= 3'd0;
    end else begin
      if (place) begin
        fill <= unit_end[1:0];
        lanes <= lanes_next;
      end
      if (place && completed == 2'd2) begin
        open_entry <= {open_entry[1:0], open_entry[3:2]};
      end else if (place && completed == 2'd1) begin
        open_entry <= next_entry;
      end
      filled <= filled + ({3{place}} & {1'b0, completed}) - {2'b00, taken};
    end
  end

  tx_slots u_slots (
    .clk(clk),
    .reset(reset),
    .unit_valid(slot_valid),
    .unit_select(slot_select),
    .unit_complete(slot_complete),
    .unit_word(slot_word),
    .unit_data(slot_data),
    .pk_hold(pk_hold),
    .taken(taken),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_wvalid(pk_wvalid),
    .pk_ctrl(pk_ctrl)
  );

endmodule
