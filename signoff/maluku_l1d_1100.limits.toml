kind = "block"
kit = "asap7"

# twice the planned 48,000 placed cells
cells = 96000

# 3% per rail at 1.25 times the workload's power; static drop is linear in current
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro powers for the drop analysis, scaled from 1.0 ns by the access rate (1.0 / 0.909)
[power]
macro_mw.fakeram_256x128 = 6.601
macro_mw.fakeram7_64x256 = 5.501
macro_mw.fakeregfile_64x64 = 3.301

# clock-domain crossings and asynchronous inputs
[timing]
max_delay_ns = 0.909

# functional clocks: the 1.1 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# west edge, load-store port and versions, abutting neighbour as in the 1.0 GHz grade
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "version_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east edge, L2 channels as in the 1.0 GHz grade
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# south edge, AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# cycles refused with no line buffer holding a data macro, in the workload run
[[goal]]
figure = "bench_lost_cycles"
max = 0

# longest cycles from acceptance to hit data
[[goal]]
figure = "bench_hit_latency"
max = 5

# outline set at RTL freeze: 1.2 to 1, 53% starting utilization, die 219.888 x 183.6 um
[[goal]]
figure = "die_area_um2"
min = 40371
max = 40372
