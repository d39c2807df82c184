# Top level sign-off, revision B: the top of revision A around the slice of revision B
include = "signoff/l2_top.limits.toml"
design = "design_eco.json"
patience = 6

[files]
synth = "build/l2_top/synth/l2_top.v"
def = "build/l2_top_eco/l2_top.def"
gds = "build/l2_top_eco/l2_top.gds"

# Scan shift keeps the functional port budgets; the scan ports get 4 ns of the 10 ns period
[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "l2_slice"
lef = "build/l2_slice_eco/views/l2_slice.lef"
gds = "build/l2_slice_eco/final/l2_slice.gds"
lib = { slow = "build/l2_slice_eco/views/l2_slice_slow.lib", fast = "build/l2_slice_eco/views/l2_slice_fast.lib", typical = "build/l2_slice_eco/views/l2_slice_typical.lib" }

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
sdc = ["constraints/l2_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_top.shift.sdc"]

# The top is frozen: the late change sits inside the slice, whose pins and outline stay. Revision
# B's top DEF is a copy of revision A's, which the check refuses as a start ("the final layout
# itself"), so the start is revision A's routed top netlist, against which ports, netlist and
# clock tree are compared; placement, pins and outline are revision A's by that copy.
[frozen]
start = "build/l2_top/final/l2_top.v"
keep = ["ports", "netlist", "clock_tree"]
