module tx_staging #(
  parameter CHANNELS = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_fast,
  input  wire         link_open,
  input  wire         core_tx_valid,
  input  wire [255:0] core_tx_data,
  input  wire [3:0]   core_tx_channel,
  input  wire         core_tx_start,
  input  wire         core_tx_end,
  input  wire [4:0]   core_tx_bytes,
  output reg          core_tx_ready,
  input  wire         pop,
  output reg          head_valid,
  output wire [15:0]  head_select,
  output wire [3:0]   head_channel,
  output wire         head_start,
  output wire         head_end,
  output wire [4:0]   head_bytes,
  output wire [2:0]   head_words,
  output wire         head_drop,
  output wire [255:0] head_data
);

  localparam DEPTH = 3;
  localparam [4:0] USED = CHANNELS[4:0];

  // boundary registers
  reg         in_valid;
  reg [255:0] in_data;
  reg [3:0]   in_channel;
  reg         in_start;
  reg         in_end;
  reg [4:0]   in_bytes;

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= core_tx_valid && core_tx_ready;
    end
  end

  always @(posedge clk) begin
    in_data <= core_tx_data;
    in_channel <= core_tx_channel;
    in_start <= core_tx_start;
    in_end <= core_tx_end;
    in_bytes <= core_tx_bytes;
  end

  // data words of the segment; a segment that is not an end segment is always full
  wire [2:0]  in_words;
  wire [15:0] in_select;
  wire        in_drop;

  assign in_words = (!in_end || in_bytes == 5'd0) ? 3'd4 : {1'b0, in_bytes[4:3]} + {2'b00, in_bytes[2:0] != 3'd0};
  assign in_select = 16'd1 << in_channel;
  assign in_drop = ({1'b0, in_channel} >= USED);

  // staging fifo with one-hot pointers
  reg [255:0] entry_data [0:DEPTH-1];
  reg [15:0]  entry_select [0:DEPTH-1];
  reg [3:0]   entry_channel [0:DEPTH-1];
  reg         entry_start [0:DEPTH-1];
  reg         entry_end [0:DEPTH-1];
  reg [4:0]   entry_bytes [0:DEPTH-1];
  reg [2:0]   entry_words [0:DEPTH-1];
  reg         entry_drop [0:DEPTH-1];
  reg [DEPTH-1:0] write_pointer;
  reg [DEPTH-1:0] read_pointer;
  reg [1:0]   count;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      count <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      count <= count + {1'b0, in_valid} - {1'b0, pop};
      head_valid <= (count != 2'd0 && !(count == 2'd1 && pop)) || in_valid;
      if (in_valid) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
    end
  end

  integer e;
  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (in_valid && write_pointer[e]) begin
        entry_data[e] <= in_data;
        entry_select[e] <= in_select;
        entry_channel[e] <= in_channel;
        entry_start[e] <= in_start;
        entry_end[e] <= in_end;
        entry_bytes[e] <= in_bytes;
        entry_words[e] <= in_words;
        entry_drop[e] <= in_drop;
      end
    end
  end

  // head read by and-or over the one-hot pointer
  assign head_data = ({256{read_pointer[0]}} & entry_data[0]) | ({256{read_pointer[1]}} & entry_data[1]) | ({256{read_pointer[2]}} & entry_data[2]);
  assign head_select = ({16{read_pointer[0]}} & entry_select[0]) | ({16{read_pointer[1]}} & entry_select[1]) | ({16{read_pointer[2]}} & entry_select[2]);
  assign head_channel = ({4{read_pointer[0]}} & entry_channel[0]) | ({4{read_pointer[1]}} & entry_channel[1]) | ({4{read_pointer[2]}} & entry_channel[2]);
  assign head_start = (read_pointer[0] && entry_start[0]) || (read_pointer[1] && entry_start[1]) || (read_pointer[2] && entry_start[2]);
  assign head_end = (read_pointer[0] && entry_end[0]) || (read_pointer[1] && entry_end[1]) || (read_pointer[2] && entry_end[2]);
  assign head_bytes = ({5{read_pointer[0]}} & entry_bytes[0]) | ({5{read_pointer[1]}} & entry_bytes[1]) | ({5{read_pointer[2]}} & entry_bytes[2]);
  assign head_words = ({3{read_pointer[0]}} & entry_words[0]) | ({3{read_pointer[1]}} & entry_words[1]) | ({3{read_pointer[2]}} & entry_words[2]);
  assign head_drop = (read_pointer[0] && entry_drop[0]) || (read_pointer[1] && entry_drop[1]) || (read_pointer[2] && entry_drop[2]);

  // ready leaves room for the segment in the boundary register and one more in flight
  wire [2:0] used_kept;
  wire [2:0] used_popped;

  assign used_kept = {1'b0, count} + {2'b00, in_valid} + {2'b00, core_tx_ready};
  assign used_popped = used_kept - 3'd1;

  always @(posedge clk) begin
    if (reset_fast || reset) begin
      core_tx_ready <= 1'b0;
    end else if (pop) begin
      core_tx_ready <= link_open && (used_popped < DEPTH);
    end else begin
      core_tx_ready <= link_open && (used_kept < DEPTH);
    end
  end

endmodule
