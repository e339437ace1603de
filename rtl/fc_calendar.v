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
        next_xon[c] = level <= xon_thresh;
    end
  end

  // group choice: lowest changed group, else rotate
  reg [3:0] changed;
  reg [3:0] next_changed;
  reg [1:0] rotation;
  reg [1:0] group;
  reg [3:0] delta;
  integer g;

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
    for (g = 0; g < 4; g = g + 1) begin
      delta[g] = next_xon[4*g +: 4] != xon[4*g +: 4];
      next_changed[g] = (group != g[1:0]) && (changed[g] || delta[g]);
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      xon <= 16'd0;
      changed <= 4'd0;
      rotation <= 2'd0;
      cal_group <= 2'd0;
      cal_xon <= 4'd0;
    end else begin
      xon <= next_xon;
      changed <= next_changed;
      if (changed == 4'd0)
        rotation <= rotation + 2'd1;
      cal_group <= group;
      cal_xon <= next_xon[4*group +: 4];
    end
  end

  // far end calendar
  localparam [16:0] PRESENT = (17'd1 << CHANNELS) - 17'd1;
  wire [15:0] far_mask = PRESENT[15:0];

  // cleared from reset_in and restart_rx directly, so the calendar of the
  // first flit after a restart is kept
  always @(posedge clk) begin
    if (abort)
      far_xon <= 16'd0;
    else if (rcv_cal_valid)
      far_xon[4*rcv_cal_group +: 4] <= rcv_cal_xon & far_mask[4*rcv_cal_group +: 4];
  end

endmodule
