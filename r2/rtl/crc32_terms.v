module crc32_terms (
  input  wire [287:0] message,
  output wire [191:0] terms,
  output wire [31:0]  preset_term
);

  localparam integer MESSAGE_BITS = 288;
  localparam integer GROUP_BITS = 48;
  localparam integer GROUPS = 6;
  localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

  // row j holds the message bits that feed crc bit j when the register starts at zero
  function automatic [32*288-1:0] crc_matrix(input integer width);
    reg [32*288-1:0] state;
    reg [287:0] feedback;
    integer i;
    integer j;
    begin
      state = 0;
      for (i = width - 1; i >= 0; i = i - 1) begin
        feedback = state[31*288 +: 288];
        feedback[i] = ~feedback[i];
        for (j = 31; j >= 1; j = j - 1) begin
          state[j*288 +: 288] = state[(j-1)*288 +: 288] ^ (POLYNOMIAL[j] ? feedback : 288'd0);
        end
        state[0 +: 288] = feedback;
      end
      crc_matrix = state;
    end
  endfunction

  // contribution of the all-ones start value after the whole message
  function automatic [31:0] crc_preset(input integer width);
    reg [31:0] crc;
    integer i;
    begin
      crc = 32'hFFFFFFFF;
      for (i = 0; i < width; i = i + 1) begin
        crc = {crc[30:0], 1'b0} ^ (crc[31] ? POLYNOMIAL : 32'd0);
      end
      crc_preset = crc;
    end
  endfunction

  localparam [32*288-1:0] MATRIX = crc_matrix(MESSAGE_BITS);

  assign preset_term = crc_preset(MESSAGE_BITS);

  genvar group;
  genvar row;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      for (row = 0; row < 32; row = row + 1) begin : g_row
        assign terms[group*32 + row] = ^(message[group*GROUP_BITS +: GROUP_BITS] & MATRIX[row*MESSAGE_BITS + group*GROUP_BITS +: GROUP_BITS]);
      end
    end
  endgenerate

endmodule
