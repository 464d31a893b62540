include = "signoff/lpm_group.limits.toml"
design = "designs/lpm_group_eco.json"

# LAYOUT
# The disable-bit ECO on the frozen routed group (make eco-src eco-synth eco-layout)
[files]
synth = "build/eco/synth/results/asap7/lpm_group/base/1_2_yosys.v"
odb = "build/eco/layout/6_final.odb"
gds = "build/eco/layout/6_final.gds"

[frozen]
start = "build/flow/lpm_group/results/asap7/lpm_group/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds the disable-bit gates in free sites; every cell of the signed-off group keeps its place, the clock tree and scan chains are untouched"

# INSTANCES IN PLACE
# At least 95% of the group's instances keep their place: moved and removed
# cells against the placed cells of the ECO database
[[goal]]
figure = "cells_not_in_place_share"
value = "(cells_moved + cells_removed) / placed_cells"
max = 0.05

# TIMING MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/lpm_group.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lpm_group.sdc"]

# PARTITION BUDGETS
[[timing.port]]
name = ["fwd_*", "upd_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["rdb_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

# PARTITION BENCH
# The reset of the clear copies is tested on the group alone, as in the
# frozen group's configuration.
[[extra_bench]]
top = "lpm_group_tb"
files = ["build/eco/src/tb/lpm_group_tb.sv"]
plusargs = ["+test=clear_in_reset"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]
