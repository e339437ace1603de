module fc_calendar #(
  parameter CHANNELS = 16
) (
  input clk,
  input reset_in,
  input restart_rx,
  input [16*7-1:0] occupancy,
  input [6:0] xoff_thresh,
  input [6:0] xon_thresh,
  input rcv_cal_valid,
  input [1:0] rcv_cal_group,
  input [3:0] rcv_cal_xon,
  output reg [1:0] cal_group,
  output reg [3:0] cal_xon,
  output reg [15:0] far_xon
);

  reg clear;
  wire abort = reset_in || restart_rx;

  always @(posedge clk)
    clear <= abort;

  // local xon state with hysteresis
  reg [15:0] xon;
  reg [15:0] next_xon;
  reg [6:0] level;
  integer c;

  always @* begin
    for (c = 0; c < 16; c = c + 1) begin
      level = occupancy[7*c +: 7];
      if (c >= CHANNELS)
        next_xon[c] = 1'b0;
      else if (xon[c])
        next_xon[c] = level < xoff_thresh;
      else
        next_xon[c] = (level <= xon_thresh) && (level < xoff_thresh);
    end
  end

  // the queues are empty after a clear, so every channel starts as xon, or as xoff
  // when the xoff threshold is 0
  localparam [16:0] PRESENT = (17'd1 << CHANNELS) - 17'd1;
  wire [15:0] start_xon = PRESENT[15:0] & {16{xoff_thresh != 7'd0}};

  // group choice: lowest changed group, else rotate
  reg [3:0] changed;
  wire [3:0] next_changed;
  reg [1:0] rotation;
  reg [1:0] group;
  reg [3:0] group_xon;
  wire [3:0] delta;

  always @* begin
    if (changed[0])
      group = 2'd0;
    else if (changed[1])
      group = 2'd1;
    else if (changed[2])
      group = 2'd2;
    else if (changed[3])
      group = 2'd3;
    else
      group = rotation;
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      assign delta[g] = next_xon[4*g+3:4*g] != xon[4*g+3:4*g];
      assign next_changed[g] = (group != g) && (changed[g] || delta[g]);
    end
  endgenerate

  always @* begin
    case (group)
      2'd0: group_xon = next_xon[3:0];
      2'd1: group_xon = next_xon[7:4];
      2'd2: group_xon = next_xon[11:8];
      default: group_xon = next_xon[15:12];
    endcase
  end

  always @(posedge clk) begin
    if (clear) begin
      xon <= start_xon;
      changed <= 4'd0;
      rotation <= 2'd0;
      cal_group <= 2'd0;
      cal_xon <= start_xon[3:0];
    end else begin
      xon <= next_xon;
      changed <= next_changed;
      if (changed == 4'd0)
        rotation <= rotation + 2'd1;
      cal_group <= group;
      cal_xon <= group_xon;
    end
  end

  // far end calendar
  wire [15:0] far_mask = PRESENT[15:0];

  // cleared from reset_in and restart_rx directly, so the calendar of the
  // first flit after a restart is kept
  genvar f;
  generate
    for (f = 0; f < 4; f = f + 1) begin : g_far
      always @(posedge clk) begin
        if (abort)
          far_xon[4*f+3:4*f] <= 4'd0;
        else if (rcv_cal_valid && rcv_cal_group == f)
          far_xon[4*f+3:4*f] <= rcv_cal_xon & far_mask[4*f+3:4*f];
      end
    end
  endgenerate

endmodule
