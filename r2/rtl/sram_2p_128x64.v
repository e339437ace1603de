module sram_2p_128x64 (
  input clk,
  input we,
  input [6:0] waddr,
  input [63:0] wdata,
  input re,
  input [6:0] raddr,
  output [63:0] rdata
);

  fakeregfile_128x64 macro (
    .rclk(clk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
