module replay_buffer (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [6:0]   address,
  input  wire [271:0] write_data,
  output reg  [271:0] read_data
);

  wire [319:0] bank_wdata;
  wire [319:0] bank_rdata;

  // the fifth macro holds only 16 bits of each entry
  assign bank_wdata = {48'd0, write_data};

  genvar bank;
  generate
    for (bank = 0; bank < 5; bank = bank + 1) begin : g_bank
      sram_sp_128x64 u_sram (
        .clk(clk),
        .ce(enable),
        .we(write),
        .addr(address),
        .wdata(bank_wdata[bank*64 +: 64]),
        .rdata(bank_rdata[bank*64 +: 64])
      );
    end
  endgenerate

  // the spare read bits are named for the lint rule on unused signals
  wire [47:0] spare_unused;

  assign spare_unused = bank_rdata[319:272];

  // read data register beside the macros
  always @(posedge clk) begin
    read_data <= bank_rdata[271:0];
  end

endmodule
