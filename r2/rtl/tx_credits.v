module tx_credits #(
  parameter CHANNELS = 16
) (
  input  wire        clk,
  input  wire        clear,
  input  wire [15:0] sent_select,
  input  wire        return_valid,
  input  wire [79:0] return_counts,
  input  wire [15:0] far_xon,
  output wire [15:0] credit_one,
  output wire [15:0] credit_two,
  output wire [15:0] core_tx_xon
);

  localparam ROWS = 512 / CHANNELS;
  localparam WIDTH = (ROWS > 63) ? 7 : 6;
  localparam [WIDTH-1:0] FULL = ROWS[WIDTH-1:0];
  localparam [WIDTH-1:0] XON_LEVEL = 6;

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : channel
      if (c < CHANNELS) begin : used
        reg  [WIDTH-1:0] count;
        reg              one;
        reg              two;
        reg              xon;
        wire             spend;
        wire [WIDTH-1:0] refill;
        wire [WIDTH-1:0] count_next;

        assign spend = sent_select[c];
        assign refill = return_valid ? {{(WIDTH-5){1'b0}}, return_counts[5*c+4:5*c]} : {WIDTH{1'b0}};

        // a spend and a refill in one cycle both count
        assign count_next = count - {{(WIDTH-1){1'b0}}, spend} + refill;

        always @(posedge clk) begin
          if (clear) begin
            count <= FULL;
            one <= 1'b1;
            two <= 1'b1;
            xon <= 1'b0;
          end else begin
            count <= count_next;
            one <= (count_next != {WIDTH{1'b0}});
            two <= (count_next > {{(WIDTH-1){1'b0}}, 1'b1});
            xon <= far_xon[c] && (count_next >= XON_LEVEL);
          end
        end

        assign credit_one[c] = one;
        assign credit_two[c] = two;
        assign core_tx_xon[c] = xon;
      end else begin : unused
        assign credit_one[c] = 1'b0;
        assign credit_two[c] = 1'b0;
        assign core_tx_xon[c] = 1'b0;
      end
    end
  endgenerate

endmodule
