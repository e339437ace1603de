module rx_queues #(
  parameter CHANNELS = 16
) (
  input clk,
  input reset_in,
  input restart_rx,
  input acc_valid,
  input [255:0] acc_data,
  input [3:0] acc_wvalid,
  input [3:0] acc_ctrl,
  input [15:0] core_rx_ready,
  input [2:0] credit_batch,
  input [7:0] credit_time,
  input ret_taken,
  output reg core_rx_valid,
  output reg [255:0] core_rx_data,
  output reg [3:0] core_rx_channel,
  output reg core_rx_start,
  output reg core_rx_end,
  output reg [4:0] core_rx_bytes,
  output [16*7-1:0] occupancy,
  output reg credit_in_valid,
  output reg [16*5-1:0] credit_in_counts,
  output ret_valid,
  output [47:0] ret_counts,
  output reg proto_err
);

  localparam ROWS = 512 / CHANNELS;
  localparam USED_ROWS = ROWS * CHANNELS;
  localparam COUNT_WIDTH = $clog2(ROWS + 1);
  localparam OFFSET_WIDTH = $clog2(ROWS);

  genvar c;
  genvar k;
  genvar l;
  genvar b;
  integer i;
  integer j;
  integer m;
  integer n;
  integer o;

  reg clear;
  wire abort = reset_in || restart_rx;

  always @(posedge clk)
    clear <= abort;

  // input stage
  // the input valid and the valid flags at the ports take reset_in and
  // restart_rx unregistered, so nothing leaves in the cycle after either one
  // and a flit in the first cycle after either one is kept
  reg flit_valid;
  reg [255:0] flit_data;
  reg [3:0] flit_wvalid;
  reg [3:0] flit_ctrl;

  always @(posedge clk) begin
    flit_valid <= acc_valid && !abort;
    flit_data <= acc_data;
    flit_wvalid <= acc_wvalid;
    flit_ctrl <= acc_ctrl;
  end

  // word parse
  wire [3:0] parse_lane_valid;
  wire [3:0] parse_lane_new;
  wire [15:0] parse_lane_slot;
  wire parse_old_complete;
  wire parse_old_end;
  wire [4:0] parse_old_bytes;
  wire parse_new_start;
  wire parse_new_first;
  wire [3:0] parse_new_channel;
  wire parse_new_complete;
  wire parse_new_end;
  wire [4:0] parse_new_bytes;
  wire parse_new_open;
  wire parse_error;
  wire parse_credit_valid;
  wire [3:0] parse_credit_slots;
  reg [255:0] parse_data;

  rx_parser parser (
    .clk(clk),
    .clear(clear),
    .abort(abort),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .flit_wvalid(flit_wvalid),
    .flit_ctrl(flit_ctrl),
    .lane_valid(parse_lane_valid),
    .lane_new(parse_lane_new),
    .lane_slot(parse_lane_slot),
    .old_complete(parse_old_complete),
    .old_end(parse_old_end),
    .old_bytes(parse_old_bytes),
    .new_start(parse_new_start),
    .new_first(parse_new_first),
    .new_channel(parse_new_channel),
    .new_complete(parse_new_complete),
    .new_end(parse_new_end),
    .new_bytes(parse_new_bytes),
    .new_open(parse_new_open),
    .credit_valid(parse_credit_valid),
    .credit_slots(parse_credit_slots),
    .error(parse_error)
  );

  always @(posedge clk)
    parse_data <= flit_data;

  // credit counts of the flit
  // every accepted boundary and credit word adds its counts, so a channel
  // can gain up to 28 rows in one flit. the sum is taken a stage after the
  // slot walk to keep the adders off its path
  reg [16*5-1:0] credit_sum;
  reg [47:0] slot_counts [0:3];

  always @* begin
    for (i = 0; i < 4; i = i + 1)
      slot_counts[i] = parse_credit_slots[i] ? parse_data[64*i +: 48] : 48'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (i < CHANNELS)
        credit_sum[5*i +: 5] = ({2'b00, slot_counts[0][3*i +: 3]} + {2'b00, slot_counts[1][3*i +: 3]})
                             + ({2'b00, slot_counts[2][3*i +: 3]} + {2'b00, slot_counts[3][3*i +: 3]});
      else
        credit_sum[5*i +: 5] = 5'd0;
    end
  end

  always @(posedge clk) begin
    if (clear)
      credit_in_valid <= 1'b0;
    else
      credit_in_valid <= parse_credit_valid && !abort;
    credit_in_counts <= credit_sum;
  end

  // per-channel pointers and counts
  wire [8:0] write_row [0:15];
  wire [8:0] read_row [0:15];
  wire [6:0] head_descriptor [0:15];
  wire [15:0] has_room;
  wire [15:0] request;
  wire [15:0] grant;
  wire grant_any;
  wire [6:0] descriptor [0:511];
  reg [CHANNELS-1:0] ready;
  reg descriptor_write;
  reg [8:0] descriptor_row;
  reg [6:0] descriptor_bits;
  reg [6:0] last_bits;
  reg [3:0] completed_channel;
  reg [15:0] freed;

  reg [8:0] current_row;
  reg [3:0] current_channel;
  reg current_first;
  reg current_drop;
  wire new_ok = parse_new_start && has_room[parse_new_channel];
  wire [8:0] new_row = write_row[parse_new_channel];

  always @(posedge clk)
    ready <= core_rx_ready[CHANNELS-1:0];

  // rows read are freed a cycle after the grant, to keep the arbiter out of
  // the occupancy and credit return paths
  always @(posedge clk) begin
    if (clear)
      freed <= 16'd0;
    else
      freed <= grant;
  end

  generate
    for (c = 0; c < 16; c = c + 1) begin : channel
      if (c < CHANNELS) begin : used
        localparam [31:0] BASE = c * ROWS;
        localparam [31:0] LAST = ROWS - 1;
        localparam [31:0] FULL = ROWS;
        localparam [31:0] SECOND = 1 % ROWS;
        localparam [31:0] THIRD = 2 % ROWS;
        reg [OFFSET_WIDTH-1:0] write_offset;
        reg [OFFSET_WIDTH-1:0] read_offset;
        reg [OFFSET_WIDTH-1:0] next_offset;
        reg [OFFSET_WIDTH-1:0] ahead_offset;
        reg [6:0] head_bits;
        reg [6:0] next_bits;
        reg next_stale;
        reg [COUNT_WIDTH-1:0] allocated;
        reg [COUNT_WIDTH-1:0] complete;
        reg readable;
        wire allocated_here = new_ok && parse_new_channel == c;
        wire completed = descriptor_write && completed_channel == c;
        wire [COUNT_WIDTH-1:0] next_complete = complete + completed - grant[c];

        always @(posedge clk) begin
          if (clear) begin
            write_offset <= {OFFSET_WIDTH{1'b0}};
            read_offset <= {OFFSET_WIDTH{1'b0}};
            next_offset <= SECOND[OFFSET_WIDTH-1:0];
            ahead_offset <= THIRD[OFFSET_WIDTH-1:0];
            allocated <= {COUNT_WIDTH{1'b0}};
            complete <= {COUNT_WIDTH{1'b0}};
            readable <= 1'b0;
          end else begin
            if (allocated_here)
              write_offset <= (write_offset == LAST[OFFSET_WIDTH-1:0]) ? {OFFSET_WIDTH{1'b0}} : write_offset + 1'b1;
            if (grant[c]) begin
              read_offset <= next_offset;
              next_offset <= ahead_offset;
              ahead_offset <= (ahead_offset == LAST[OFFSET_WIDTH-1:0]) ? {OFFSET_WIDTH{1'b0}} : ahead_offset + 1'b1;
            end
            allocated <= allocated + allocated_here - freed[c];
            complete <= next_complete;
            readable <= next_complete != 0;
          end
        end

        // head and next row descriptors
        // a grant shifts the copies and fetches the row after next, so back
        // to back grants of one channel find the head ready. the copies take
        // every write to their rows and need no reset.
        // the fetch reads the array before a write in the same cycle lands,
        // so such a write is marked stale and taken from last_bits a cycle
        // later. a bypass there would sit in series with the array mux
        wire [8:0] next_row = BASE[8:0] + {{(9-OFFSET_WIDTH){1'b0}}, next_offset};
        wire [8:0] ahead_row = BASE[8:0] + {{(9-OFFSET_WIDTH){1'b0}}, ahead_offset};
        wire head_written = descriptor_write && descriptor_row == read_row[c];
        wire next_written = descriptor_write && descriptor_row == next_row;
        wire ahead_written = descriptor_write && descriptor_row == ahead_row;
        wire [6:0] next_current = next_stale ? last_bits : next_bits;

        always @(posedge clk) begin
          if (grant[c]) begin
            head_bits <= next_written ? descriptor_bits : next_current;
            next_bits <= descriptor[ahead_row];
          end else begin
            if (head_written)
              head_bits <= descriptor_bits;
            next_bits <= next_written ? descriptor_bits : next_current;
          end
        end

        always @(posedge clk) begin
          if (clear)
            next_stale <= 1'b0;
          else
            next_stale <= grant[c] && ahead_written;
        end

        assign write_row[c] = BASE[8:0] + {{(9-OFFSET_WIDTH){1'b0}}, write_offset};
        assign read_row[c] = BASE[8:0] + {{(9-OFFSET_WIDTH){1'b0}}, read_offset};
        assign head_descriptor[c] = head_bits;
        assign has_room[c] = allocated != FULL[COUNT_WIDTH-1:0];
        assign request[c] = ready[c] && readable;
        if (COUNT_WIDTH < 7) begin : extend
          assign occupancy[7*c +: 7] = {{(7-COUNT_WIDTH){1'b0}}, allocated};
        end else begin : direct
          assign occupancy[7*c +: 7] = allocated;
        end
      end else begin : absent
        assign write_row[c] = 9'd0;
        assign read_row[c] = 9'd0;
        assign head_descriptor[c] = 7'd0;
        assign has_room[c] = 1'b0;
        assign request[c] = 1'b0;
        assign occupancy[7*c +: 7] = 7'd0;
      end
    end
  endgenerate

  // row allocation and crossbar
  reg [8:0] lane_row [0:3];
  reg [3:0] lane_keep;
  reg [63:0] lane_word [0:3];

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      lane_row[i] = parse_lane_new[i] ? new_row : current_row;
      lane_keep[i] = parse_lane_valid[i] && (parse_lane_new[i] ? new_ok : !current_drop);
      lane_word[i] = ({64{parse_lane_slot[4*i]}} & parse_data[63:0])
                   | ({64{parse_lane_slot[4*i+1]}} & parse_data[127:64])
                   | ({64{parse_lane_slot[4*i+2]}} & parse_data[191:128])
                   | ({64{parse_lane_slot[4*i+3]}} & parse_data[255:192]);
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      current_row <= 9'd0;
      current_channel <= 4'd0;
      current_first <= 1'b0;
      current_drop <= 1'b1;
    end else if (parse_new_start && parse_new_open) begin
      current_row <= new_row;
      current_channel <= parse_new_channel;
      current_first <= parse_new_first;
      current_drop <= !new_ok;
    end
  end

  // completed rows, one descriptor write per cycle
  // a flit completes at most two rows, the row open before it and one it
  // started, and the second waits a cycle in a holding entry. a held row
  // comes from a flit that closed the only row it started, so the next flit
  // has no open row to complete and the entry never overflows
  wire old_done = parse_old_complete && !current_drop;
  wire new_done = parse_new_complete && new_ok;
  wire [19:0] old_entry = {current_channel, current_row, current_first, parse_old_end, parse_old_bytes};
  wire [19:0] new_entry = {parse_new_channel, new_row, parse_new_first, parse_new_end, parse_new_bytes};
  reg held_valid;
  reg [19:0] held_entry;
  reg [19:0] done_entry;

  always @* begin
    if (held_valid)
      done_entry = held_entry;
    else if (old_done)
      done_entry = old_entry;
    else
      done_entry = new_entry;
  end

  // macro write inputs and descriptor write
  reg [63:0] write_data [0:3];
  reg [6:0] write_address [0:3];
  reg [15:0] write_enable;

  always @(posedge clk) begin
    for (j = 0; j < 4; j = j + 1) begin
      write_data[j] <= lane_word[j];
      write_address[j] <= lane_row[j][6:0];
    end
    held_entry <= new_entry;
    completed_channel <= done_entry[19:16];
    descriptor_row <= done_entry[15:7];
    descriptor_bits <= done_entry[6:0];
    last_bits <= descriptor_bits;
  end

  always @(posedge clk) begin
    if (clear) begin
      write_enable <= 16'd0;
      held_valid <= 1'b0;
      descriptor_write <= 1'b0;
    end else begin
      for (m = 0; m < 16; m = m + 1)
        write_enable[m] <= lane_keep[m/4] && lane_row[m/4][8:7] == m[1:0];
      held_valid <= new_done && (held_valid || old_done);
      descriptor_write <= held_valid || old_done || new_done;
    end
  end

  // descriptors: start, end, byte code
  // no reset, since a row is read only after its own segment wrote it
  generate
    for (k = 0; k < USED_ROWS; k = k + 1) begin : row
      reg [6:0] bits;

      always @(posedge clk) begin
        if (descriptor_write && descriptor_row == k)
          bits <= descriptor_bits;
      end

      assign descriptor[k] = bits;
    end
    for (k = USED_ROWS; k < 512; k = k + 1) begin : unused_row
      assign descriptor[k] = 7'd0;
    end
  endgenerate

  // read arbiter
  rx_arbiter arbiter (
    .clk(clk),
    .clear(clear),
    .request(request),
    .grant(grant),
    .grant_any(grant_any)
  );

  reg [8:0] selected_row;
  reg [3:0] selected_channel;
  reg [6:0] selected_head;

  always @* begin
    selected_row = 9'd0;
    selected_channel = 4'd0;
    selected_head = 7'd0;
    for (n = 0; n < 16; n = n + 1) begin
      selected_row = selected_row | ({9{grant[n]}} & read_row[n]);
      selected_channel = selected_channel | ({4{grant[n]}} & n[3:0]);
      selected_head = selected_head | ({7{grant[n]}} & head_descriptor[n]);
    end
  end

  // queue macros, lane l bank b
  wire [63:0] read_data [0:15];
  wire [3:0] read_enable;

  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      assign read_enable[b] = grant_any && selected_row[8:7] == b;
    end
    for (l = 0; l < 4; l = l + 1) begin : lane
      for (b = 0; b < 4; b = b + 1) begin : bank
        sram_2p_128x64 store (
          .clk(clk),
          .we(write_enable[4*l + b]),
          .waddr(write_address[l]),
          .wdata(write_data[l]),
          .re(read_enable[b]),
          .raddr(selected_row[6:0]),
          .rdata(read_data[4*l + b])
        );
      end
    end
  endgenerate

  // read pipeline and output registers
  // the descriptor of the granted row is taken from its channel's head copy
  // at the edge the macros latch the row
  reg read_valid;
  reg [1:0] read_bank;
  reg [3:0] read_channel;
  reg [6:0] read_head;
  wire [63:0] lane_read [0:3];

  generate
    for (l = 0; l < 4; l = l + 1) begin : bank_mux
      localparam [1:0] LANE = l;
      assign lane_read[l] = read_data[{LANE, read_bank}];
    end
  endgenerate

  always @(posedge clk) begin
    if (clear)
      read_valid <= 1'b0;
    else
      read_valid <= grant_any;
    read_bank <= selected_row[8:7];
    read_channel <= selected_channel;
    read_head <= selected_head;
  end

  always @(posedge clk) begin
    core_rx_valid <= read_valid && !clear && !abort;
    for (o = 0; o < 4; o = o + 1)
      core_rx_data[64*o +: 64] <= lane_read[o];
    core_rx_channel <= read_channel;
    core_rx_start <= read_valid & read_head[6];
    core_rx_end <= read_valid & read_head[5];
    core_rx_bytes <= {5{read_valid}} & read_head[4:0];
  end

  // credit return
  credit_return #(
    .CHANNELS(CHANNELS),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) returns (
    .clk(clk),
    .clear(clear),
    .abort(abort),
    .freed(freed),
    .credit_batch(credit_batch),
    .credit_time(credit_time),
    .ret_taken(ret_taken),
    .ret_valid(ret_valid),
    .ret_counts(ret_counts)
  );

  always @(posedge clk)
    proto_err <= !clear && !abort && (parse_error || (parse_new_start && !new_ok));

endmodule
