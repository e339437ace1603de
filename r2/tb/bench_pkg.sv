`timescale 1ns/1fs

package bench_pkg;

`ifdef BENCH_CHANNELS
  localparam int CHANNELS = `BENCH_CHANNELS;
`else
  localparam int CHANNELS = 16;
`endif
  localparam int ROWS = 512 / CHANNELS;

  // channels at or above CHANNELS always show XOFF
`ifdef BENCH_BAD_XON9
  localparam bit [15:0] ALL_XON = 16'((32'h1 << CHANNELS) - 1) | 16'h0200;
`else
  localparam bit [15:0] ALL_XON = 16'((32'h1 << CHANNELS) - 1);
`endif

  localparam int TO_FAR = 0;
  localparam int TO_CORE = 1;

  typedef struct packed {
    bit [255:0] data;
    bit [3:0] channel;
    bit start;
    bit last;
    bit [4:0] bytes;
  } segment_t;

  int error_count;
  int error_shown;
  string first_error;
  longint now;

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_shown < 20) begin
      error_shown++;
      $display("check failed at cycle %0d: %s", now, text);
    end
  endfunction

  function automatic int words_of(bit [4:0] code);
    return code == 0 ? 4 : (code + 7) / 8;
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // flit fields
  function automatic bit [7:0] f_seq(bit [319:0] f); return f[295:288]; endfunction
  function automatic bit [3:0] f_valid(bit [319:0] f); return f[299:296]; endfunction
  function automatic bit [3:0] f_ctrl(bit [319:0] f); return f[303:300]; endfunction
  function automatic bit f_ack(bit [319:0] f); return f[304]; endfunction
  function automatic bit f_nak(bit [319:0] f); return f[305]; endfunction
  function automatic bit [7:0] f_ack_seq(bit [319:0] f); return f[313:306]; endfunction
  function automatic bit [1:0] f_group(bit [319:0] f); return f[315:314]; endfunction
  function automatic bit [3:0] f_xon(bit [319:0] f); return f[319:316]; endfunction

  // control words
  localparam bit [2:0] TYPE_BOUNDARY = 3'b001;
  localparam bit [2:0] TYPE_CREDIT = 3'b010;
  localparam bit [2:0] TYPE_LINK_START = 3'b011;

  function automatic bit is_link_start(bit [319:0] f);
    return f[295:288] == 0 && f[299:296] == 4'b0001 && f[300] && f[63:61] == TYPE_LINK_START;
  endfunction

  function automatic bit [7:0] start_session(bit [319:0] f); return f[7:0]; endfunction
  function automatic bit [7:0] start_echo(bit [319:0] f); return f[15:8]; endfunction
  function automatic bit [7:0] start_stream(bit [319:0] f); return f[23:16]; endfunction
  function automatic bit [7:0] start_far_stream(bit [319:0] f); return f[31:24]; endfunction

  // the name of a link start without its far stream number, which a replay may change
  function automatic bit [63:0] start_name(bit [63:0] w);
    w[31:24] = 0;
    return w;
  endfunction

  function automatic bit [7:0] next_session(bit [7:0] s);
    return s == 8'hFF ? 8'h01 : s + 8'h01;
  endfunction

  function automatic bit [63:0] boundary_word(bit close, bit close_end, bit [4:0] close_bytes,
                                              bit open, bit open_start, bit [3:0] channel,
                                              bit [47:0] counts);
    bit [63:0] w;
    w = 0;
    w[63:61] = TYPE_BOUNDARY;
    w[60] = close;
    w[59] = close_end;
    w[58:54] = close_bytes;
    w[53] = open;
    w[52] = open_start;
    w[51:48] = channel;
    w[47:0] = counts;
    return w;
  endfunction

  function automatic bit [63:0] credit_word(bit [47:0] counts);
    bit [63:0] w;
    w = 0;
    w[63:61] = TYPE_CREDIT;
    w[47:0] = counts;
    return w;
  endfunction

  function automatic bit [63:0] link_start_word(bit [7:0] stream, bit [7:0] echo, bit [7:0] session,
                                               bit [7:0] far_stream = 8'h00);
    bit [63:0] w;
    w = 0;
    w[63:61] = TYPE_LINK_START;
    w[31:24] = far_stream;
    w[23:16] = stream;
    w[15:8] = echo;
    w[7:0] = session;
    return w;
  endfunction

  `include "crc32.svh"
  `include "ref_model.svh"
  `include "packet_source.svh"
  `include "far_end.svh"

endpackage
