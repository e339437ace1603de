bit [31:0] crc_table [256];
bit crc_table_ready;

function automatic bit [31:0] crc_serial(bit [287:0] message);
  bit [31:0] crc;
  bit feedback;
  crc = 32'hFFFFFFFF;
  for (int i = 287; i >= 0; i--) begin
    feedback = crc[31] ^ message[i];
    crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
  end
  return crc;
endfunction

function automatic void crc_table_fill();
  for (int value = 0; value < 256; value++) begin
    bit [31:0] crc;
    crc = value << 24;
    for (int k = 0; k < 8; k++)
      crc = crc[31] ? {crc[30:0], 1'b0} ^ 32'h04C11DB7 : {crc[30:0], 1'b0};
    crc_table[value] = crc;
  end
  crc_table_ready = 1;
endfunction

// byte-wise form of the serial rule: message bit 287 first, no final inversion
function automatic bit [31:0] flit_crc(bit [319:0] flit);
  bit [287:0] message;
  bit [31:0] crc;
  if (!crc_table_ready)
    crc_table_fill();
  message = {flit[319:288], flit[255:0]};
  crc = 32'hFFFFFFFF;
  for (int k = 35; k >= 0; k--)
    crc = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ message[8*k +: 8]];
  return crc;
endfunction

function automatic bit [319:0] seal_flit(bit [319:0] flit);
  flit[287:256] = flit_crc(flit);
  return flit;
endfunction

function automatic bit flit_good(bit [319:0] flit);
  return flit[287:256] == flit_crc(flit);
endfunction
