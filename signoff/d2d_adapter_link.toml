include = "signoff/d2d_adapter.limits.toml"
name = "d2d_adapter-link"
design = "$link/src/design.json"

# release 1.3, an ECO on the finished 1.2 layout, which is itself an ECO on the 1.1 layout
[vars]
eco = "build/eco"
session = "build/eco_session"
link = "build/eco_link"

[files]
synth = "$link/synth/netlist.v"
def = "$link/18_finish.def"
gds = "$link/d2d_adapter.gds"

[frozen]
start = "$session/16_finish.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_tx_link.fetch_start$_SDFF_PP0_", "u_tx_link.replay_start_word$_SDFF_PP0_"]
reason = "fetch_start and replay_start_word are registers of the 1.3 RTL and so new sinks of the clock tree, on the leaf of the always-enabled gate that already clocks replay_valid"

# the ECO's own targets: no start cell moved or removed, and the cells of the change, 47 in all. These are the two
# registers and the two gates of their inputs, 15 gates for the far stream compare and the link start
# qualification in rx_link, seven for the restart of an open transmitter and its link_take, nine for bound_stream
# (eight gates and their buffer), three for the select and eight for the multiplexer of select_flit bits 31:24 in
# tx_link, and one for proto_err. No repair cell was needed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 47

[[mode]]
name = "func"
sdc = ["$link/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$link/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register field is 12 bits (REPLAY_TIME), so write data bits 31 to 12 have no register to reach"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every clock gate's test enable is scan_en, and no other logic changes in test mode, so scan_mode is a tester pin that reaches no cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.forward", "u_reg_port.u_file.acknowledge"]
reason = "the four-phase register handshake: the forwarded request into lclk and the link side's acknowledge into rclk, each through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_reg_reset_sync.first", "u_session_clear_sync.first"]
modes = ["func", "shift"]
reason = "the register-domain reset pin, synchronized into rclk for the register side and into lclk for the session clear; the shift mode no longer holds scan_en at 1, so the pin reaches the first stages there too"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_link_reset_sync.first"]
modes = ["func", "shift"]
reason = "the link-domain reset pin, synchronized into lclk, in the shift mode too since scan_en is no longer held there"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_file.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in lclk while the link side's acknowledge is high, and taken into reg_rdata only after that acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.held_write"]
reason = "address, write data and direction held in rclk while the request is forwarded, and used in lclk only after the forwarded request has passed its synchronizer"

# Microbump feed points for the IR analysis, written by flow/stages/bumps.py from the finished DEF
# (python3 flow/stages/bumps.py build/flow/12_finish.def). The macro powers stand in the limits.
[power]
sources.VDD = [
    ["M9", 27.520, 20.660],
    ["M9", 27.520, 24.660],
    ["M9", 27.520, 28.660],
    ["M9", 27.520, 65.660],
    ["M9", 27.520, 69.660],
    ["M9", 27.520, 73.660],
    ["M9", 27.520, 110.660],
    ["M9", 27.520, 114.660],
    ["M9", 75.520, 20.660],
    ["M9", 75.520, 24.660],
    ["M9", 75.520, 28.660],
    ["M9", 65.920, 20.660],
    ["M9", 65.920, 24.660],
    ["M9", 65.920, 28.660],
    ["M9", 75.520, 65.660],
    ["M9", 75.520, 69.660],
    ["M9", 75.520, 73.660],
    ["M9", 65.920, 65.660],
    ["M9", 65.920, 69.660],
    ["M9", 65.920, 73.660],
    ["M9", 75.520, 110.660],
    ["M9", 75.520, 114.660],
    ["M9", 65.920, 110.660],
    ["M9", 65.920, 114.660],
    ["M9", 123.520, 20.660],
    ["M9", 123.520, 24.660],
    ["M9", 123.520, 28.660],
    ["M9", 113.920, 20.660],
    ["M9", 113.920, 24.660],
    ["M9", 113.920, 28.660],
    ["M9", 123.520, 65.660],
    ["M9", 123.520, 69.660],
    ["M9", 123.520, 73.660],
    ["M9", 113.920, 65.660],
    ["M9", 113.920, 69.660],
    ["M9", 113.920, 73.660],
    ["M9", 123.520, 110.660],
    ["M9", 123.520, 114.660],
    ["M9", 113.920, 110.660],
    ["M9", 113.920, 114.660],
    ["M9", 161.920, 20.660],
    ["M9", 161.920, 24.660],
    ["M9", 161.920, 28.660],
    ["M9", 161.920, 65.660],
    ["M9", 161.920, 69.660],
    ["M9", 161.920, 73.660],
    ["M9", 161.920, 110.660],
    ["M9", 161.920, 114.660],
    ["M9", 209.920, 20.660],
    ["M9", 209.920, 24.660],
    ["M9", 209.920, 28.660],
    ["M9", 200.320, 20.660],
    ["M9", 200.320, 24.660],
    ["M9", 200.320, 28.660],
    ["M9", 209.920, 65.660],
    ["M9", 209.920, 69.660],
    ["M9", 209.920, 73.660],
    ["M9", 200.320, 65.660],
    ["M9", 200.320, 69.660],
    ["M9", 200.320, 73.660],
    ["M9", 209.920, 110.660],
    ["M9", 209.920, 114.660],
    ["M9", 200.320, 110.660],
    ["M9", 200.320, 114.660],
]
sources.VSS = [
    ["M9", 53.120, 43.160],
    ["M9", 53.120, 47.160],
    ["M9", 53.120, 51.160],
    ["M9", 49.920, 43.160],
    ["M9", 49.920, 47.160],
    ["M9", 49.920, 51.160],
    ["M9", 43.520, 43.160],
    ["M9", 43.520, 47.160],
    ["M9", 43.520, 51.160],
    ["M9", 53.120, 88.160],
    ["M9", 53.120, 92.160],
    ["M9", 53.120, 96.160],
    ["M9", 49.920, 88.160],
    ["M9", 49.920, 92.160],
    ["M9", 49.920, 96.160],
    ["M9", 43.520, 88.160],
    ["M9", 43.520, 92.160],
    ["M9", 43.520, 96.160],
    ["M9", 101.120, 43.160],
    ["M9", 101.120, 47.160],
    ["M9", 101.120, 51.160],
    ["M9", 97.920, 43.160],
    ["M9", 97.920, 47.160],
    ["M9", 97.920, 51.160],
    ["M9", 91.520, 43.160],
    ["M9", 91.520, 47.160],
    ["M9", 91.520, 51.160],
    ["M9", 88.320, 43.160],
    ["M9", 88.320, 47.160],
    ["M9", 88.320, 51.160],
    ["M9", 101.120, 88.160],
    ["M9", 101.120, 92.160],
    ["M9", 101.120, 96.160],
    ["M9", 97.920, 88.160],
    ["M9", 97.920, 92.160],
    ["M9", 97.920, 96.160],
    ["M9", 91.520, 88.160],
    ["M9", 91.520, 92.160],
    ["M9", 91.520, 96.160],
    ["M9", 88.320, 88.160],
    ["M9", 88.320, 92.160],
    ["M9", 88.320, 96.160],
    ["M9", 145.920, 43.160],
    ["M9", 145.920, 47.160],
    ["M9", 145.920, 51.160],
    ["M9", 139.520, 43.160],
    ["M9", 139.520, 47.160],
    ["M9", 139.520, 51.160],
    ["M9", 136.320, 43.160],
    ["M9", 136.320, 47.160],
    ["M9", 136.320, 51.160],
    ["M9", 145.920, 88.160],
    ["M9", 145.920, 92.160],
    ["M9", 145.920, 96.160],
    ["M9", 139.520, 88.160],
    ["M9", 139.520, 92.160],
    ["M9", 139.520, 96.160],
    ["M9", 136.320, 88.160],
    ["M9", 136.320, 92.160],
    ["M9", 136.320, 96.160],
    ["M9", 187.520, 43.160],
    ["M9", 187.520, 47.160],
    ["M9", 187.520, 51.160],
    ["M9", 184.320, 43.160],
    ["M9", 184.320, 47.160],
    ["M9", 184.320, 51.160],
    ["M9", 177.920, 43.160],
    ["M9", 177.920, 47.160],
    ["M9", 177.920, 51.160],
    ["M9", 187.520, 88.160],
    ["M9", 187.520, 92.160],
    ["M9", 187.520, 96.160],
    ["M9", 184.320, 88.160],
    ["M9", 184.320, 92.160],
    ["M9", 184.320, 96.160],
    ["M9", 177.920, 88.160],
    ["M9", 177.920, 92.160],
    ["M9", 177.920, 96.160],
    ["M9", 235.520, 43.160],
    ["M9", 235.520, 47.160],
    ["M9", 235.520, 51.160],
    ["M9", 232.320, 43.160],
    ["M9", 232.320, 47.160],
    ["M9", 232.320, 51.160],
    ["M9", 225.920, 43.160],
    ["M9", 225.920, 47.160],
    ["M9", 225.920, 51.160],
    ["M9", 222.720, 43.160],
    ["M9", 222.720, 47.160],
    ["M9", 222.720, 51.160],
    ["M9", 235.520, 88.160],
    ["M9", 235.520, 92.160],
    ["M9", 235.520, 96.160],
    ["M9", 232.320, 88.160],
    ["M9", 232.320, 92.160],
    ["M9", 232.320, 96.160],
    ["M9", 225.920, 88.160],
    ["M9", 225.920, 92.160],
    ["M9", 225.920, 96.160],
    ["M9", 222.720, 88.160],
    ["M9", 222.720, 92.160],
    ["M9", 222.720, 96.160],
]

# The far stream number in the patched copy: the fix disabled, the field not read, each changed condition
# inverted or stuck, the field not refilled on a replay or filled with the stream number, the
# protocol-error gating dropped or inverted, no transmit restart on far stream number 0, and a transmit restart on a
# new far start that names the dut's stream. The grep stops the build when a line is not found, so that a moved line
# cannot leave the copy undamaged.
[[fault]]
name = "far_stream_fix_disabled"
build = "sed -i 's/^  assign start_current = .*;$/  assign start_current = 1;/' build/eco_link/src/rtl/rx_link.v && grep -qx '  assign start_current = 1;' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_not_read"
build = "sed -i 's/^  assign start_far = flit_data\\[31:24\\];$/  assign start_far = 0;/' build/eco_link/src/rtl/rx_link.v && grep -qx '  assign start_far = 0;' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_zero_not_taken"
build = "sed -i 's/^  assign start_current = start_far_zero | /  assign start_current = /' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign start_current = ((start_far == tx_stream) & ~restart_tx);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_compare_inverted"
build = "sed -i 's/^\\(  assign start_current = .*\\)(start_far == tx_stream)/\\1(start_far != tx_stream)/' build/eco_link/src/rtl/rx_link.v && grep -qx '  assign start_current = start_far_zero | ((start_far != tx_stream) & ~restart_tx);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "pending_restart_dropped"
build = "sed -i 's/^\\(  assign start_current = .*\\) \\& ~restart_tx);$/\\1);/' build/eco_link/src/rtl/rx_link.v && grep -qx '  assign start_current = start_far_zero | ((start_far == tx_stream));' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "pending_restart_inverted"
build = "sed -i 's/^\\(  assign start_current = .*\\) \\& ~restart_tx);$/\\1 \\& restart_tx);/' build/eco_link/src/rtl/rx_link.v && grep -qx '  assign start_current = start_far_zero | ((start_far == tx_stream) & restart_tx);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "ignored_start_restarts"
build = "sed -i 's/^  assign new_stream = good \\& start_taken \\& ~same_stream;$/  assign new_stream = good \\& flit_start \\& ~same_stream;/' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign new_stream = good & flit_start & ~same_stream;' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "ignored_start_fields_taken"
build = "sed -i 's/^  assign link_take = (good \\& rx_running \\& ~new_stream \\& ~start_ignored)/  assign link_take = (good \\& rx_running \\& ~new_stream)/' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign link_take = (good & rx_running & ~new_stream) | (take_stream & ~restart_now);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "ignored_start_duplicate"
build = "sed -i 's/^\\(  assign duplicate = .*\\)(good \\& start_taken \\& same_stream);$/\\1(good \\& flit_start \\& same_stream);/' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign duplicate = (run_flit & has_data & distance[7]) | (good & flit_start & same_stream);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_kept_in_start"
build = "sed -i 's/^  assign bound_stream = rx_running ? far_stream : .*;$/  assign bound_stream = far_stream;/' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign bound_stream = far_stream;' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "replay_not_refilled"
build = "sed -i 's/^  assign start_select = send_start | (replay_valid \\& replay_start_word);$/  assign start_select = send_start;/' build/eco_link/src/rtl/tx_link.v && grep -qxF '  assign start_select = send_start;' build/eco_link/src/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "replay_refill_after_acknowledgment"
build = "sed -i 's/^      fetch_start <= fetch \\& ~own_start_acked;$/      fetch_start <= fetch \\& own_start_acked;/' build/eco_link/src/rtl/tx_link.v && grep -qxF '      fetch_start <= fetch & own_start_acked;' build/eco_link/src/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "stream_number_filled_in"
build = "sed -i 's/^  assign far_number = start_select ? bound_stream : /  assign far_number = start_select ? stream : /' build/eco_link/src/rtl/tx_link.v && grep -qxF '  assign far_number = start_select ? stream : select_body[31:24];' build/eco_link/src/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "protocol_error_gating_dropped"
build = "sed -i 's/^      proto_err <= window_error \\& ~start_pending;$/      proto_err <= window_error;/' build/eco_link/src/rtl/tx_link.v && grep -qxF '      proto_err <= window_error;' build/eco_link/src/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "protocol_error_gating_inverted"
build = "sed -i 's/^      proto_err <= window_error \\& ~start_pending;$/      proto_err <= window_error \\& start_pending;/' build/eco_link/src/rtl/tx_link.v && grep -qxF '      proto_err <= window_error & start_pending;' build/eco_link/src/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_zero_no_restart"
build = "grep -qxF '  assign restart_now = new_stream & (((far_reset | start_far_zero) & open_now) | far_moved);' build/eco_link/src/rtl/rx_link.v && sed -i 's/^  assign restart_now = new_stream \\& (((far_reset | start_far_zero) \\& open_now) | far_moved);$/  assign restart_now = new_stream \\& ((far_reset \\& open_now) | far_moved);/' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign restart_now = new_stream & ((far_reset & open_now) | far_moved);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "named_start_restarts_transmitter"
build = "grep -qxF '  assign restart_now = new_stream & (((far_reset | start_far_zero) & open_now) | far_moved);' build/eco_link/src/rtl/rx_link.v && sed -i 's/^  assign restart_now = new_stream \\& (((far_reset | start_far_zero) \\& open_now) | far_moved);$/  assign restart_now = new_stream \\& (((far_reset | start_far_zero | (start_far == tx_stream)) \\& open_now) | far_moved);/' build/eco_link/src/rtl/rx_link.v && grep -qxF '  assign restart_now = new_stream & (((far_reset | start_far_zero | (start_far == tx_stream)) & open_now) | far_moved);' build/eco_link/src/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"
