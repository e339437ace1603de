module credit_return #(
  parameter CHANNELS = 16,
  parameter COUNT_WIDTH = 6
) (
  input clk,
  input clear,
  input abort,
  input [15:0] freed,
  input [2:0] credit_batch,
  input [7:0] credit_time,
  input ret_taken,
  output reg ret_valid,
  output reg [47:0] ret_counts
);

  wire [2:0] batch = (credit_batch == 3'd0) ? 3'd1 : credit_batch;
  wire [7:0] time_limit = (credit_time == 8'd0) ? 8'd1 : credit_time;

  reg [COUNT_WIDTH-1:0] pending [0:CHANNELS-1];
  reg [COUNT_WIDTH-1:0] kept_pending [0:CHANNELS-1];
  reg [COUNT_WIDTH-1:0] taken_pending [0:CHANNELS-1];
  reg [47:0] kept_counts;
  reg [47:0] taken_counts;
  reg any_pending;
  reg any_left;
  reg batch_reached;
  reg [7:0] waited;
  reg [7:0] waited_kept;
  reg [7:0] waited_taken;

  integer c;

  // ret_taken comes late from the packer, so both next states are built
  // from registers here and ret_taken only selects between them.
  // the counts presented are taken exactly, and a row freed in the same
  // cycle stays pending
  always @* begin
    any_pending = 1'b0;
    any_left = 1'b0;
    batch_reached = 1'b0;
    kept_counts = 48'd0;
    taken_counts = 48'd0;
    for (c = 0; c < CHANNELS; c = c + 1) begin
      kept_pending[c] = pending[c] + {{(COUNT_WIDTH-1){1'b0}}, freed[c]};
      taken_pending[c] = kept_pending[c] - {{(COUNT_WIDTH-3){1'b0}}, ret_counts[3*c +: 3]};
      any_pending = any_pending | (pending[c] != 0);
      any_left = any_left | (pending[c] > 7);
      batch_reached = batch_reached | (pending[c] >= {{(COUNT_WIDTH-3){1'b0}}, batch});
      kept_counts[3*c +: 3] = (kept_pending[c] > 7) ? 3'd7 : kept_pending[c][2:0];
      taken_counts[3*c +: 3] = (taken_pending[c] > 7) ? 3'd7 : taken_pending[c][2:0];
    end
  end

  // wait counted from the first unreturned row
  // a take that leaves older rows behind keeps the count running, since the
  // oldest of them is not known, so the standalone word can come early but
  // never late. a take that leaves only rows freed in its own cycle restarts it
  wire [7:0] waited_step = (waited == 8'hff) ? waited : waited + 8'd1;

  always @* begin
    waited_kept = any_pending ? waited_step : 8'd0;
    waited_taken = any_left ? waited_step : 8'd0;
  end

  // standalone word due
  // taken from the registered counts, so ret_valid follows them a cycle
  // late. a take in this cycle may have returned the rows that made the
  // word due, so it holds ret_valid low for a cycle
  wire due = any_pending && (batch_reached || waited >= time_limit);

  // select on the take
  always @(posedge clk) begin
    if (clear) begin
      waited <= 8'd0;
      ret_valid <= 1'b0;
      ret_counts <= 48'd0;
    end else begin
      waited <= ret_taken ? waited_taken : waited_kept;
      ret_valid <= due && !ret_taken && !abort;
      ret_counts <= ret_taken ? taken_counts : kept_counts;
    end
  end

  genvar g;
  generate
    for (g = 0; g < CHANNELS; g = g + 1) begin : channel
      always @(posedge clk) begin
        if (clear)
          pending[g] <= {COUNT_WIDTH{1'b0}};
        else if (ret_taken)
          pending[g] <= taken_pending[g];
        else
          pending[g] <= kept_pending[g];
      end
    end
  endgenerate

endmodule
