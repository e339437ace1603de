# Bontebok-D2D packet adapter: the specification's limits, flat in ASAP7.
kind = "block"
kit = "asap7"
cells = 100000                 # planned size 50,000 cells; ceiling of twice that, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_128x64 = 2.0 }   # per two-port and per single-port macro, for IR analysis

[timing]
max_delay_ns = 0.8888          # longest bound on a crossing or an asynchronous input: one link-clock period

# clocks: link 1.125 GHz and register 250 MHz in the functional mode, every clock at 200 MHz in scan shift
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# port budgets, counted from the mean clock arrival at the port registers
[[timing.port]]
name = ["phy_*"]               # south edge, PHY abuts
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_*"]              # north edge, core across the routing channel
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["reg_*"]               # east edge, register port on the register clock
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_*"]              # east edge; only timed in the functional mode where the SDC does not except it
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]                   # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]                   # clocks, resets and any port left above
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# throughput and replay, from the workload and error-injection runs of the bench
[[goal]]
figure = "bench_link_gbps"     # data-field words (control words included) accepted in sequence, x 64 bits, per ns
min = 285.0

[[goal]]
figure = "bench_payload_gbps"  # segment bytes delivered at the core receive port, x 8, per ns
min = 270.0

[[goal]]
figure = "bench_max_replay_cycles"   # NAK at the receive pins to the first replayed flit at the transmit pins
max = 10

# outline fixed at RTL freeze: 2:1, 53% utilization, die 240.64 x 120.32 um
[[goal]]
figure = "die_area_um2"
max = 28954.0
