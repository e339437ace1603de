module reg_setting #(
  parameter WIDTH = 8,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             test_enable,
  input  wire             reset,
  input  wire             write,
  input  wire [WIDTH-1:0] wdata,
  output reg  [WIDTH-1:0] value
);

  wire gclk;

  clock_gate u_gate (
    .clk(clk),
    .enable(reset || write),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  always @(posedge gclk) begin
    if (reset) begin
      value <= RESET_VALUE;
    end else begin
      value <= wdata;
    end
  end

endmodule
