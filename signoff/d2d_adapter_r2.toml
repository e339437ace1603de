include = "signoff/d2d_adapter.limits.toml"
name = "d2d_adapter-r2"
design = "r2/design.json"

# release 2.0, a new layout of every layer from the 2.0 sources inside the boundary of releases 1.0 to 1.3
[vars]
r2 = "build/r2"
link = "build/eco_link"

[files]
synth = "$r2/synth/netlist.v"
def = "$r2/12_finish.def"
gds = "$r2/d2d_adapter.gds"

# chip integration keeps the floorplan of the 1.x block, so the new layout keeps its boundary
[frozen]
start = "$link/18_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["r2/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["r2/constraints/shift.sdc"]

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

# The far stream number of release 1.3 in the whole 2.0 sources: the fix disabled, the field not read, each
# changed condition inverted or stuck, the field not refilled on a replay or filled with the stream number,
# the protocol-error gating dropped or inverted, no transmit restart on far stream number 0, and a transmit
# restart on a new far start that names the dut's stream.
[[fault]]
name = "far_stream_fix_disabled"
build = "sed -i 's/^  assign start_current = .*;$/  assign start_current = 1;/' r2/rtl/rx_link.v && grep -qx '  assign start_current = 1;' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_not_read"
build = "sed -i 's/^  assign start_far = flit_data\\[31:24\\];$/  assign start_far = 0;/' r2/rtl/rx_link.v && grep -qx '  assign start_far = 0;' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_zero_not_taken"
build = "sed -i 's/^  assign start_current = start_far_zero | /  assign start_current = /' r2/rtl/rx_link.v && grep -qxF '  assign start_current = ((start_far == tx_stream) & ~restart_tx);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_compare_inverted"
build = "sed -i 's/^\\(  assign start_current = .*\\)(start_far == tx_stream)/\\1(start_far != tx_stream)/' r2/rtl/rx_link.v && grep -qx '  assign start_current = start_far_zero | ((start_far != tx_stream) & ~restart_tx);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "pending_restart_dropped"
build = "sed -i 's/^\\(  assign start_current = .*\\) \\& ~restart_tx);$/\\1);/' r2/rtl/rx_link.v && grep -qx '  assign start_current = start_far_zero | ((start_far == tx_stream));' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "pending_restart_inverted"
build = "sed -i 's/^\\(  assign start_current = .*\\) \\& ~restart_tx);$/\\1 \\& restart_tx);/' r2/rtl/rx_link.v && grep -qx '  assign start_current = start_far_zero | ((start_far == tx_stream) & restart_tx);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "ignored_start_restarts"
build = "sed -i 's/^  assign new_stream = good \\& start_taken \\& ~same_stream;$/  assign new_stream = good \\& flit_start \\& ~same_stream;/' r2/rtl/rx_link.v && grep -qxF '  assign new_stream = good & flit_start & ~same_stream;' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "ignored_start_fields_taken"
build = "sed -i 's/^  assign link_take = (good \\& rx_running \\& ~new_stream \\& ~start_ignored)/  assign link_take = (good \\& rx_running \\& ~new_stream)/' r2/rtl/rx_link.v && grep -qxF '  assign link_take = (good & rx_running & ~new_stream) | (take_stream & ~restart_now);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "ignored_start_duplicate"
build = "sed -i 's/^\\(  assign duplicate = .*\\)(good \\& start_taken \\& same_stream);$/\\1(good \\& flit_start \\& same_stream);/' r2/rtl/rx_link.v && grep -qxF '  assign duplicate = (run_flit & has_data & distance[7]) | (good & flit_start & same_stream);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_kept_in_start"
build = "sed -i 's/^  assign bound_stream = rx_running ? far_stream : .*;$/  assign bound_stream = far_stream;/' r2/rtl/rx_link.v && grep -qxF '  assign bound_stream = far_stream;' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "replay_not_refilled"
build = "sed -i 's/^  assign start_select = send_start | (replay_valid \\& replay_start_word);$/  assign start_select = send_start;/' r2/rtl/tx_link.v && grep -qxF '  assign start_select = send_start;' r2/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "replay_refill_after_acknowledgment"
build = "sed -i 's/^      fetch_start <= fetch \\& ~own_start_acked;$/      fetch_start <= fetch \\& own_start_acked;/' r2/rtl/tx_link.v && grep -qxF '      fetch_start <= fetch & own_start_acked;' r2/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "stream_number_filled_in"
build = "sed -i 's/^  assign far_number = start_select ? bound_stream : /  assign far_number = start_select ? stream : /' r2/rtl/tx_link.v && grep -qxF '  assign far_number = start_select ? stream : select_body[31:24];' r2/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "protocol_error_gating_dropped"
build = "sed -i 's/^      proto_err <= window_error \\& ~start_pending;$/      proto_err <= window_error;/' r2/rtl/tx_link.v && grep -qxF '      proto_err <= window_error;' r2/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "protocol_error_gating_inverted"
build = "sed -i 's/^      proto_err <= window_error \\& ~start_pending;$/      proto_err <= window_error \\& start_pending;/' r2/rtl/tx_link.v && grep -qxF '      proto_err <= window_error & start_pending;' r2/rtl/tx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "far_stream_zero_no_restart"
build = "grep -qxF '  assign restart_now = new_stream & (((far_reset | start_far_zero) & open_now) | far_moved);' r2/rtl/rx_link.v && sed -i 's/^  assign restart_now = new_stream \\& (((far_reset | start_far_zero) \\& open_now) | far_moved);$/  assign restart_now = new_stream \\& ((far_reset \\& open_now) | far_moved);/' r2/rtl/rx_link.v && grep -qxF '  assign restart_now = new_stream & ((far_reset & open_now) | far_moved);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

[[fault]]
name = "named_start_restarts_transmitter"
build = "grep -qxF '  assign restart_now = new_stream & (((far_reset | start_far_zero) & open_now) | far_moved);' r2/rtl/rx_link.v && sed -i 's/^  assign restart_now = new_stream \\& (((far_reset | start_far_zero) \\& open_now) | far_moved);$/  assign restart_now = new_stream \\& (((far_reset | start_far_zero | (start_far == tx_stream)) \\& open_now) | far_moved);/' r2/rtl/rx_link.v && grep -qxF '  assign restart_now = new_stream & (((far_reset | start_far_zero | (start_far == tx_stream)) & open_now) | far_moved);' r2/rtl/rx_link.v"
fails = "bench:run/test=r11_pause,then=reuse"

# The link guard of release 2.0: the guard not applied to link starts, the register not read by the receiver,
# the rule of 1.3 restored by a reset value of 0, and a register that a link reset returns to its reset value.
[[fault]]
name = "link_guard_disabled"
build = "grep -qxF '  assign start_taken = flit_start & start_current & guard_done;' r2/rtl/rx_link.v && sed -i 's/^  assign start_taken = flit_start \\& start_current \\& guard_done;$/  assign start_taken = flit_start \\& start_current;/' r2/rtl/rx_link.v && grep -qxF '  assign start_taken = flit_start & start_current;' r2/rtl/rx_link.v"
fails = "bench:run/test=slots,then=e5_reuse"

[[fault]]
name = "link_guard_not_read"
build = "grep -qxF '      guard_count <= link_guard;' r2/rtl/rx_link.v && sed -i 's/^      guard_count <= link_guard;$/      guard_count <= 10'\\''d0;/' r2/rtl/rx_link.v && grep -qxF \"      guard_count <= 10'd0;\" r2/rtl/rx_link.v"
fails = "bench:run/test=slots,then=e5_reuse"

[[fault]]
name = "rule_of_1_3_restored"
build = "grep -qF 'reg_setting #(.WIDTH(10), .RESET_VALUE(10'\\''d128)) u_link_guard (' r2/rtl/reg_file.v && sed -i 's/RESET_VALUE(10'\\''d128)) u_link_guard/RESET_VALUE(10'\\''d0)) u_link_guard/' r2/rtl/reg_file.v && grep -qF \"RESET_VALUE(10'd0)) u_link_guard\" r2/rtl/reg_file.v"
fails = "bench:run/test=slots,then=e5_reuse"

[[fault]]
name = "link_guard_cleared_by_link_reset"
build = "grep -qxF '    .clk(clk), .test_enable(test_enable), .reset(clear),' r2/rtl/reg_file.v && sed -i 's/^    .clk(clk), .test_enable(test_enable), .reset(clear),$/    .clk(clk), .test_enable(test_enable), .reset(reset),/' r2/rtl/reg_file.v && ! grep -qF '.reset(clear)' r2/rtl/reg_file.v"
fails = "bench:run/test=registers,then=sessions"

# The mends of release 2.1 taken back one at a time: an acknowledgment that leaves the replay pointer behind it, the
# calendar cleared to XOFF on a restart or link reset, XON at XON_THRESH where the thresholds overlap, and REPLAY_TIME
# 0 taken as 0.
[[fault]]
name = "replay_pointer_not_lifted"
build = "grep -qxF '    end else if (ack_passes_ptr) begin' r2/rtl/tx_link.v && sed -i '/^    end else if (ack_passes_ptr) begin$/{N;/\\n      replay_ptr <= ack_seq_next;$/d}' r2/rtl/tx_link.v && ! grep -qF 'if (ack_passes_ptr)' r2/rtl/tx_link.v"
fails = "bench:run/test=wrap,then=replay_ack"

[[fault]]
name = "calendar_cleared_to_xoff"
build = "grep -qxF '      xon <= start_xon;' r2/rtl/fc_calendar.v && grep -qxF '      cal_xon <= start_xon[3:0];' r2/rtl/fc_calendar.v && sed -i 's/^      xon <= start_xon;$/      xon <= 16'\\''d0;/; s/^      cal_xon <= start_xon\\[3:0\\];$/      cal_xon <= 4'\\''d0;/' r2/rtl/fc_calendar.v && grep -qxF \"      xon <= 16'd0;\" r2/rtl/fc_calendar.v && grep -qxF \"      cal_xon <= 4'd0;\" r2/rtl/fc_calendar.v"
fails = "bench:run/test=farreset,then=restart_xon"

[[fault]]
name = "overlap_swings_to_xon"
build = "grep -qxF '        next_xon[c] = (level <= xon_thresh) && (level < xoff_thresh);' r2/rtl/fc_calendar.v && sed -i 's/^        next_xon\\[c\\] = (level <= xon_thresh) && (level < xoff_thresh);$/        next_xon[c] = level <= xon_thresh;/' r2/rtl/fc_calendar.v && grep -qxF '        next_xon[c] = level <= xon_thresh;' r2/rtl/fc_calendar.v"
fails = "bench:run/test=r1_hold,then=overlap_xon"

[[fault]]
name = "replay_time_zero_not_one"
build = "grep -qxF '      timer_expired <= ~timer_clear & (timer >= timer_limit);' r2/rtl/tx_link.v && sed -i 's/^      timer_expired <= ~timer_clear & (timer >= timer_limit);$/      timer_expired <= ~timer_clear \\& (timer >= replay_time);/' r2/rtl/tx_link.v && grep -qxF '      timer_expired <= ~timer_clear & (timer >= replay_time);' r2/rtl/tx_link.v"
fails = "bench:run/test=errors,then=timer_zero"
