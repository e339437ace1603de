module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  input wclk,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // both clock pins are on one clock, so a write in the same edge is seen here
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
