# Slice partition sign-off, revision B (the late change to the repair priority)
include = "signoff/l2_slice.limits.toml"
design = "designs/l2_slice_eco.json"
patience = 4

[files]
synth = "build/l2_slice_eco/synth/l2_slice.v"
def = "build/l2_slice_eco/final/l2_slice.def"
gds = "build/l2_slice_eco/final/l2_slice.gds"

# Port budgets that follow from the top's runs along the strip
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.40]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rsp_ready"
modes = ["func"]
input_ns = [0.02, 0.46]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.02, 0.68]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.02, 0.68]

[[timing.port]]
name = "miss_ready"
modes = ["func"]
input_ns = [0.02, 0.68]

[[timing.port]]
name = "evict_ready"
modes = ["func"]
input_ns = [0.02, 0.68]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.02, 0.68]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.68]

# Scan shift: every port gets 4 ns outside the slice
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/l2_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The late change is a patch on revision A's routed slice: ports, pins, outline and the clock tree
# stay. Revision A's cells may move a little where the closure stage resizes a neighbour; the goal
# cells_moved bounds them, and make eco-checks compares the macros' places with revision A's.
# The two registers that the change adds are the clock tree's only new sinks.
[frozen]
start = "build/l2_slice/final/l2_slice.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_issue_a.repair_first$_SDFF_PP0_", "u_issue_b.repair_first$_SDFF_PP0_"]
reason = "the late change's two registers (repair_first of each copy, Niter-L2 specification, Late change) join an existing clock leaf of ungated registers beside them; no clock tree cell is added, moved or resized"


[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
