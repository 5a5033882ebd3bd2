include = ["signoff/lepus_lap.limits.toml", "signoff/lepus_lap.bumps.toml", "signoff/lepus_lap_eco.frozen.toml"]
name = "lepus_lap_eco"
design = "build/eco/design.json"
patience = 3

# The layout's DEF, which make eco-frozen-moved-fails replaces by a copy with -D eco_def=PATH.
[vars]
eco_def = "build/eco/flow/final.def"

[files]
synth = "build/eco/flow/synth/lepus_lap.v"
def = "$eco_def"
gds = "build/eco/flow/final.gds"

# CLOSED DATABASE
# The late change lands on the closed layout: ports, pins, their order, the outline, the place of
# every cell, macros included, and the clock tree are kept, and under 3% of the instances are
# added, removed or resized. The cells that the change removes, moves or adds on the clock tree
# are listed in signoff/lepus_lap_eco.frozen.toml, which make eco-frozen-table writes from the
# records of the ECO stages and check-eco-frozen-table compares with them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch replaces select cells by cells of another function, the routed repair moves standard cells beside the ones it sizes, and the change adds copies of the APT threshold registers with clock buffers of their own on the ungated tree, each listed as the ECO stages record it"

[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The specification gives them no budget; they are held at their off values
# by case analysis, and the delays only keep every endpoint constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed so that scan controls the resets; the core reset then reaches the root clock gates' enables, which scan_en holds open in shift, while the AXI reset reaches only scan flops that are shifting"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
    "s_axi_wdata[3]",
    "s_axi_wdata[4]",
    "s_axi_wdata[5]",
    "s_axi_wdata[6]",
    "s_axi_wdata[7]",
    "s_axi_wdata[11]",
    "s_axi_wdata[12]",
    "s_axi_wdata[13]",
    "s_axi_wdata[14]",
    "s_axi_wdata[15]",
    "s_axi_wdata[16]",
    "s_axi_wdata[17]",
    "s_axi_wdata[18]",
    "s_axi_wdata[19]",
    "s_axi_wdata[20]",
    "s_axi_wdata[21]",
    "s_axi_wdata[22]",
    "s_axi_wdata[23]",
    "s_axi_wdata[24]",
    "s_axi_wdata[25]",
    "s_axi_wdata[26]",
    "s_axi_wdata[27]",
    "s_axi_wdata[28]",
    "s_axi_wdata[29]",
    "s_axi_wdata[30]",
    "s_axi_wdata[31]",
    "s_axi_wstrb[2]",
    "s_axi_wstrb[3]",
]
reason = "the writable fields lie in bits 2:0 and 10:8 (Lepus-LAP Interface, section Registers), so the other data bits and the strobes of bytes 2 and 3 are not read"

# COVERAGE
[[coverage.exclude]]
module = "lap_table_bank"
text = ["if (entry_age[4*slot +: 4] != 4'd15)"]
reason = "no queue entry gets older than 9 in the age logic: the oldest entry is read at age 8 at the latest and written at age 10, and a younger one is at most 3 when the older leaves (Lepus-LAP Testbench, section Coverage)"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco/lepus_lap.lef"
built = "build/eco/views/lepus_lap.lef"

[[rebuilt]]
committed = "views/eco/lepus_lap_*.lib"
built = "build/eco/views/lepus_lap_*.lib"
