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

# estimated macro powers for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_64x64 = 3.0

# clock-domain crossings and asynchronous inputs
[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# west edge (217 um in the tall slot), load-store port and versions, abutting neighbour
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

# east edge (217 um), L2 channels
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# south edge (181 um), AHB-Lite on the fabric clock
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

# tall slot: 1.2 times as tall as wide, the frozen RTL at 53% starting utilization; core 181.44 x 217.62 um
# (3,360 sites, 806 rows), die 183.6 x 219.78 um, 40,351.6 um2, within one row either way
[[goal]]
figure = "die_area_um2"
min = 40300
max = 40402
