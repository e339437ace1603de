module reg_counter (
  input  wire        clk,
  input  wire        reset,
  input  wire        clear,
  input  wire [2:0]  events,
  output reg  [15:0] count
);

  wire [16:0] sum;

  assign sum = {1'b0, count} + {14'd0, events};

  // a clearing write wins over events in the same cycle
  always @(posedge clk) begin
    if (reset || clear) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
