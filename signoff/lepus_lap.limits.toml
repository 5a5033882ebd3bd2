# Lepus-LAP, one flat level in ASAP7. Corners are the kit's SS, TT and FF.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling at twice the planned 80,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0      # estimate, no characterized power
macro_mw.fakeregfile_64x64 = 2.0   # estimate, no characterized power

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# NORTH: rename allocation, branch path and flush
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SOUTH: load/store unit
[[timing.port]]
name = "probe_req_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "probe_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "agu_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "train_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# WEST: AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_lookups_per_100_cycles"
min = 400

[[goal]]
figure = "bench_probes_per_100_cycles"
min = 200

[[goal]]
figure = "bench_agu_checks_per_100_cycles"
min = 400

[[goal]]
figure = "bench_alloc_to_probe_cycles"
max = 7

[[goal]]
figure = "bench_agu_latency_cycles"
min = 2
max = 2

# OUTLINE, fixed at RTL freeze: 1.6:1 at 62% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 54090
max = 54095

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

# POWER, from release 1.2 on: sign-off's power on the sustained workload at TT, macros included
# (release 1.1: 279.5 mW). With 96 instances on the processor, 10 mW here is about 1 W of chip power.
[[goal]]
figure = "power_mw"
max = 255
