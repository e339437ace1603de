module tx_slots (
  input  wire         clk,
  input  wire         reset,
  input  wire         unit_valid,
  input  wire [79:0]  unit_select,
  input  wire [3:0]   unit_complete,
  input  wire [63:0]  unit_word,
  input  wire [255:0] unit_data,
  input  wire         pk_hold,
  output wire         taken,
  output reg          pk_valid,
  output reg  [255:0] pk_data,
  output reg  [3:0]   pk_wvalid,
  output reg  [3:0]   pk_ctrl
);

  // unit_select bit 20e+5j+s picks source s for slot j of flit entry e
  // sources: 0 control word, 1 to 4 data words 0 to 3
  reg  [63:0]  slot_data [0:15];
  reg  [15:0]  slot_valid;
  reg  [15:0]  slot_ctrl;
  reg  [3:0]   complete;
  reg  [1:0]   read_index;

  wire [63:0]  source [0:4];

  assign source[0] = unit_word;
  assign source[1] = unit_data[63:0];
  assign source[2] = unit_data[127:64];
  assign source[3] = unit_data[191:128];
  assign source[4] = unit_data[255:192];

  // merge the unit into the flit entries
  integer slot;
  integer s;
  integer k;
  reg [63:0] merged [0:15];
  reg [15:0] written;
  reg [15:0] written_ctrl;

  always @* begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      merged[slot] = 64'd0;
      written[slot] = 1'b0;
      written_ctrl[slot] = unit_select[5*slot];
      for (s = 0; s < 5; s = s + 1) begin
        merged[slot] = merged[slot] | ({64{unit_select[5*slot+s]}} & source[s]);
        written[slot] = written[slot] | unit_select[5*slot+s];
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 16; k = k + 1) begin
      if (unit_valid && written[k]) begin
        slot_data[k] <= merged[k];
      end
    end
  end

  // output register, held while the link holds it
  wire load;
  wire [3:0] read_select;

  assign load = complete[read_index] && (!pk_valid || !pk_hold);
  assign taken = load;
  assign read_select = 4'b0001 << read_index;

  reg [255:0] read_data;
  reg [3:0]   read_valid;
  reg [3:0]   read_ctrl;
  integer e;
  integer j;
  integer m;
  integer n;

  always @* begin
    read_data = 256'd0;
    read_valid = 4'd0;
    read_ctrl = 4'd0;
    for (e = 0; e < 4; e = e + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        read_data[64*j +: 64] = read_data[64*j +: 64] | ({64{read_select[e] && slot_valid[4*e+j]}} & slot_data[4*e+j]);
        read_valid[j] = read_valid[j] | (read_select[e] && slot_valid[4*e+j]);
        read_ctrl[j] = read_ctrl[j] | (read_select[e] && slot_ctrl[4*e+j]);
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_valid <= 16'd0;
      slot_ctrl <= 16'd0;
      complete <= 4'd0;
      read_index <= 2'd0;
      pk_valid <= 1'b0;
      pk_wvalid <= 4'd0;
      pk_ctrl <= 4'd0;
    end else begin
      for (m = 0; m < 4; m = m + 1) begin
        for (n = 0; n < 4; n = n + 1) begin
          if (load && read_index == m[1:0]) begin
            slot_valid[4*m+n] <= 1'b0;
            slot_ctrl[4*m+n] <= 1'b0;
          end else if (unit_valid && written[4*m+n]) begin
            slot_valid[4*m+n] <= 1'b1;
            slot_ctrl[4*m+n] <= written_ctrl[4*m+n];
          end
        end
        if (load && read_index == m[1:0]) begin
          complete[m] <= 1'b0;
        end else if (unit_valid && unit_complete[m]) begin
          complete[m] <= 1'b1;
        end
      end
      if (load) begin
        read_index <= read_index + 2'd1;
        pk_valid <= 1'b1;
        pk_wvalid <= read_valid;
        pk_ctrl <= read_ctrl;
      end else if (!pk_hold) begin
        pk_valid <= 1'b0;
      end
    end
  end

  // empty slots read as zero through the valid qualifier above
  always @(posedge clk) begin
    if (load) begin
      pk_data <= read_data;
    end
  end

endmodule
