module rx_arbiter (
  input clk,
  input clear,
  input [15:0] request,
  output reg [15:0] grant,
  output grant_any
);

  reg [15:0] mask;
  reg [15:0] masked;
  reg [15:0] candidates;
  reg [15:0] below;
  reg [15:0] next_mask;

  integer i;

  // lowest request above the last grant, else the lowest request
  always @* begin
    masked = request & mask;
    candidates = (masked != 16'd0) ? masked : request;
    below[0] = 1'b0;
    for (i = 1; i < 16; i = i + 1)
      below[i] = below[i-1] | candidates[i-1];
    grant = candidates & ~below;
    next_mask[0] = 1'b0;
    for (i = 1; i < 16; i = i + 1)
      next_mask[i] = next_mask[i-1] | grant[i-1];
  end

  assign grant_any = request != 16'd0;

  always @(posedge clk) begin
    if (clear)
      mask <= 16'd0;
    else if (grant_any)
      mask <= next_mask;
  end

endmodule
