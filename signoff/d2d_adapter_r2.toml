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

