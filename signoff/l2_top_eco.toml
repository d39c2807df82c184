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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Feed the rails at the cluster's bumps, each rail's 40 um apart, as the points on the M9 straps
# under each 16 um pad (Niter-L2 specification, Power). A feed over all straps would hide the drop.
# The points are made by scripts/power_sources.py from the layout's M9 straps.
[power]
sources.VDD = [
  ["M9", 15.0, 12.0], ["M9", 15.0, 16.0], ["M9", 15.0, 20.0], ["M9", 15.0, 24.0], ["M9", 15.0, 28.0],
  ["M9", 15.0, 52.0], ["M9", 15.0, 56.0], ["M9", 15.0, 60.0], ["M9", 15.0, 64.0], ["M9", 15.0, 68.0],
  ["M9", 15.0, 92.0], ["M9", 15.0, 96.0], ["M9", 15.0, 100.0], ["M9", 15.0, 104.0], ["M9", 15.0, 108.0],
  ["M9", 15.0, 132.0], ["M9", 15.0, 136.0], ["M9", 15.0, 140.0], ["M9", 15.0, 144.0], ["M9", 15.0, 148.0],
  ["M9", 15.0, 172.0], ["M9", 15.0, 176.0], ["M9", 15.0, 180.0], ["M9", 15.0, 184.0], ["M9", 15.0, 188.0],
  ["M9", 15.0, 212.0], ["M9", 15.0, 216.0], ["M9", 15.0, 220.0], ["M9", 15.0, 224.0], ["M9", 15.0, 228.0],
  ["M9", 15.0, 252.0], ["M9", 15.0, 256.0], ["M9", 15.0, 260.0], ["M9", 15.0, 264.0], ["M9", 15.0, 268.0],
  ["M9", 15.0, 292.0], ["M9", 15.0, 296.0], ["M9", 15.0, 300.0], ["M9", 15.0, 304.0], ["M9", 15.0, 308.0],
  ["M9", 15.0, 332.0], ["M9", 15.0, 336.0], ["M9", 15.0, 340.0], ["M9", 15.0, 344.0], ["M9", 15.0, 348.0],
  ["M9", 15.0, 372.0], ["M9", 15.0, 376.0], ["M9", 15.0, 380.0], ["M9", 15.0, 384.0], ["M9", 15.0, 388.0],
  ["M9", 55.0, 12.0], ["M9", 55.0, 16.0], ["M9", 55.0, 20.0], ["M9", 55.0, 24.0], ["M9", 55.0, 28.0],
  ["M9", 55.0, 52.0], ["M9", 55.0, 56.0], ["M9", 55.0, 60.0], ["M9", 55.0, 64.0], ["M9", 55.0, 68.0],
  ["M9", 55.0, 92.0], ["M9", 55.0, 96.0], ["M9", 55.0, 100.0], ["M9", 55.0, 104.0], ["M9", 55.0, 108.0],
  ["M9", 55.0, 132.0], ["M9", 55.0, 136.0], ["M9", 55.0, 140.0], ["M9", 55.0, 144.0], ["M9", 55.0, 148.0],
  ["M9", 55.0, 172.0], ["M9", 55.0, 176.0], ["M9", 55.0, 180.0], ["M9", 55.0, 184.0], ["M9", 55.0, 188.0],
  ["M9", 55.0, 212.0], ["M9", 55.0, 216.0], ["M9", 55.0, 220.0], ["M9", 55.0, 224.0], ["M9", 55.0, 228.0],
  ["M9", 55.0, 252.0], ["M9", 55.0, 256.0], ["M9", 55.0, 260.0], ["M9", 55.0, 264.0], ["M9", 55.0, 268.0],
  ["M9", 55.0, 292.0], ["M9", 55.0, 296.0], ["M9", 55.0, 300.0], ["M9", 55.0, 304.0], ["M9", 55.0, 308.0],
  ["M9", 55.0, 332.0], ["M9", 55.0, 336.0], ["M9", 55.0, 340.0], ["M9", 55.0, 344.0], ["M9", 55.0, 348.0],
  ["M9", 55.0, 372.0], ["M9", 55.0, 376.0], ["M9", 55.0, 380.0], ["M9", 55.0, 384.0], ["M9", 55.0, 388.0],
  ["M9", 95.0, 12.0], ["M9", 95.0, 16.0], ["M9", 95.0, 20.0], ["M9", 95.0, 24.0], ["M9", 95.0, 28.0],
  ["M9", 95.0, 52.0], ["M9", 95.0, 56.0], ["M9", 95.0, 60.0], ["M9", 95.0, 64.0], ["M9", 95.0, 68.0],
  ["M9", 95.0, 92.0], ["M9", 95.0, 96.0], ["M9", 95.0, 100.0], ["M9", 95.0, 104.0], ["M9", 95.0, 108.0],
  ["M9", 95.0, 132.0], ["M9", 95.0, 136.0], ["M9", 95.0, 140.0], ["M9", 95.0, 144.0], ["M9", 95.0, 148.0],
  ["M9", 95.0, 172.0], ["M9", 95.0, 176.0], ["M9", 95.0, 180.0], ["M9", 95.0, 184.0], ["M9", 95.0, 188.0],
  ["M9", 95.0, 212.0], ["M9", 95.0, 216.0], ["M9", 95.0, 220.0], ["M9", 95.0, 224.0], ["M9", 95.0, 228.0],
  ["M9", 95.0, 252.0], ["M9", 95.0, 256.0], ["M9", 95.0, 260.0], ["M9", 95.0, 264.0], ["M9", 95.0, 268.0],
  ["M9", 95.0, 292.0], ["M9", 95.0, 296.0], ["M9", 95.0, 300.0], ["M9", 95.0, 304.0], ["M9", 95.0, 308.0],
  ["M9", 95.0, 332.0], ["M9", 95.0, 336.0], ["M9", 95.0, 340.0], ["M9", 95.0, 344.0], ["M9", 95.0, 348.0],
  ["M9", 95.0, 372.0], ["M9", 95.0, 376.0], ["M9", 95.0, 380.0], ["M9", 95.0, 384.0], ["M9", 95.0, 388.0],
  ["M9", 135.0, 12.0], ["M9", 135.0, 16.0], ["M9", 135.0, 20.0], ["M9", 135.0, 24.0], ["M9", 135.0, 28.0],
  ["M9", 135.0, 52.0], ["M9", 135.0, 56.0], ["M9", 135.0, 60.0], ["M9", 135.0, 64.0], ["M9", 135.0, 68.0],
  ["M9", 135.0, 92.0], ["M9", 135.0, 96.0], ["M9", 135.0, 100.0], ["M9", 135.0, 104.0], ["M9", 135.0, 108.0],
  ["M9", 135.0, 132.0], ["M9", 135.0, 136.0], ["M9", 135.0, 140.0], ["M9", 135.0, 144.0], ["M9", 135.0, 148.0],
  ["M9", 135.0, 172.0], ["M9", 135.0, 176.0], ["M9", 135.0, 180.0], ["M9", 135.0, 184.0], ["M9", 135.0, 188.0],
  ["M9", 135.0, 212.0], ["M9", 135.0, 216.0], ["M9", 135.0, 220.0], ["M9", 135.0, 224.0], ["M9", 135.0, 228.0],
  ["M9", 135.0, 252.0], ["M9", 135.0, 256.0], ["M9", 135.0, 260.0], ["M9", 135.0, 264.0], ["M9", 135.0, 268.0],
  ["M9", 135.0, 292.0], ["M9", 135.0, 296.0], ["M9", 135.0, 300.0], ["M9", 135.0, 304.0], ["M9", 135.0, 308.0],
  ["M9", 135.0, 332.0], ["M9", 135.0, 336.0], ["M9", 135.0, 340.0], ["M9", 135.0, 344.0], ["M9", 135.0, 348.0],
  ["M9", 135.0, 372.0], ["M9", 135.0, 376.0], ["M9", 135.0, 380.0], ["M9", 135.0, 384.0], ["M9", 135.0, 388.0],
  ["M9", 175.0, 12.0], ["M9", 175.0, 16.0], ["M9", 175.0, 20.0], ["M9", 175.0, 24.0], ["M9", 175.0, 28.0],
  ["M9", 175.0, 52.0], ["M9", 175.0, 56.0], ["M9", 175.0, 60.0], ["M9", 175.0, 64.0], ["M9", 175.0, 68.0],
  ["M9", 175.0, 92.0], ["M9", 175.0, 96.0], ["M9", 175.0, 100.0], ["M9", 175.0, 104.0], ["M9", 175.0, 108.0],
  ["M9", 175.0, 132.0], ["M9", 175.0, 136.0], ["M9", 175.0, 140.0], ["M9", 175.0, 144.0], ["M9", 175.0, 148.0],
  ["M9", 175.0, 172.0], ["M9", 175.0, 176.0], ["M9", 175.0, 180.0], ["M9", 175.0, 184.0], ["M9", 175.0, 188.0],
  ["M9", 175.0, 212.0], ["M9", 175.0, 216.0], ["M9", 175.0, 220.0], ["M9", 175.0, 224.0], ["M9", 175.0, 228.0],
  ["M9", 175.0, 252.0], ["M9", 175.0, 256.0], ["M9", 175.0, 260.0], ["M9", 175.0, 264.0], ["M9", 175.0, 268.0],
  ["M9", 175.0, 292.0], ["M9", 175.0, 296.0], ["M9", 175.0, 300.0], ["M9", 175.0, 304.0], ["M9", 175.0, 308.0],
  ["M9", 175.0, 332.0], ["M9", 175.0, 336.0], ["M9", 175.0, 340.0], ["M9", 175.0, 344.0], ["M9", 175.0, 348.0],
  ["M9", 175.0, 372.0], ["M9", 175.0, 376.0], ["M9", 175.0, 380.0], ["M9", 175.0, 384.0], ["M9", 175.0, 388.0],
  ["M9", 215.0, 12.0], ["M9", 215.0, 16.0], ["M9", 215.0, 20.0], ["M9", 215.0, 24.0], ["M9", 215.0, 28.0],
  ["M9", 215.0, 52.0], ["M9", 215.0, 56.0], ["M9", 215.0, 60.0], ["M9", 215.0, 64.0], ["M9", 215.0, 68.0],
  ["M9", 215.0, 92.0], ["M9", 215.0, 96.0], ["M9", 215.0, 100.0], ["M9", 215.0, 104.0], ["M9", 215.0, 108.0],
  ["M9", 215.0, 132.0], ["M9", 215.0, 136.0], ["M9", 215.0, 140.0], ["M9", 215.0, 144.0], ["M9", 215.0, 148.0],
  ["M9", 215.0, 172.0], ["M9", 215.0, 176.0], ["M9", 215.0, 180.0], ["M9", 215.0, 184.0], ["M9", 215.0, 188.0],
  ["M9", 215.0, 212.0], ["M9", 215.0, 216.0], ["M9", 215.0, 220.0], ["M9", 215.0, 224.0], ["M9", 215.0, 228.0],
  ["M9", 215.0, 252.0], ["M9", 215.0, 256.0], ["M9", 215.0, 260.0], ["M9", 215.0, 264.0], ["M9", 215.0, 268.0],
  ["M9", 215.0, 292.0], ["M9", 215.0, 296.0], ["M9", 215.0, 300.0], ["M9", 215.0, 304.0], ["M9", 215.0, 308.0],
  ["M9", 215.0, 332.0], ["M9", 215.0, 336.0], ["M9", 215.0, 340.0], ["M9", 215.0, 344.0], ["M9", 215.0, 348.0],
  ["M9", 215.0, 372.0], ["M9", 215.0, 376.0], ["M9", 215.0, 380.0], ["M9", 215.0, 384.0], ["M9", 215.0, 388.0],
  ["M9", 255.0, 12.0], ["M9", 255.0, 16.0], ["M9", 255.0, 20.0], ["M9", 255.0, 24.0], ["M9", 255.0, 28.0],
  ["M9", 255.0, 52.0], ["M9", 255.0, 56.0], ["M9", 255.0, 60.0], ["M9", 255.0, 64.0], ["M9", 255.0, 68.0],
  ["M9", 255.0, 92.0], ["M9", 255.0, 96.0], ["M9", 255.0, 100.0], ["M9", 255.0, 104.0], ["M9", 255.0, 108.0],
  ["M9", 255.0, 132.0], ["M9", 255.0, 136.0], ["M9", 255.0, 140.0], ["M9", 255.0, 144.0], ["M9", 255.0, 148.0],
  ["M9", 255.0, 172.0], ["M9", 255.0, 176.0], ["M9", 255.0, 180.0], ["M9", 255.0, 184.0], ["M9", 255.0, 188.0],
  ["M9", 255.0, 212.0], ["M9", 255.0, 216.0], ["M9", 255.0, 220.0], ["M9", 255.0, 224.0], ["M9", 255.0, 228.0],
  ["M9", 255.0, 252.0], ["M9", 255.0, 256.0], ["M9", 255.0, 260.0], ["M9", 255.0, 264.0], ["M9", 255.0, 268.0],
  ["M9", 255.0, 292.0], ["M9", 255.0, 296.0], ["M9", 255.0, 300.0], ["M9", 255.0, 304.0], ["M9", 255.0, 308.0],
  ["M9", 255.0, 332.0], ["M9", 255.0, 336.0], ["M9", 255.0, 340.0], ["M9", 255.0, 344.0], ["M9", 255.0, 348.0],
  ["M9", 255.0, 372.0], ["M9", 255.0, 376.0], ["M9", 255.0, 380.0], ["M9", 255.0, 384.0], ["M9", 255.0, 388.0],
  ["M9", 295.0, 12.0], ["M9", 295.0, 16.0], ["M9", 295.0, 20.0], ["M9", 295.0, 24.0], ["M9", 295.0, 28.0],
  ["M9", 295.0, 52.0], ["M9", 295.0, 56.0], ["M9", 295.0, 60.0], ["M9", 295.0, 64.0], ["M9", 295.0, 68.0],
  ["M9", 295.0, 92.0], ["M9", 295.0, 96.0], ["M9", 295.0, 100.0], ["M9", 295.0, 104.0], ["M9", 295.0, 108.0],
  ["M9", 295.0, 132.0], ["M9", 295.0, 136.0], ["M9", 295.0, 140.0], ["M9", 295.0, 144.0], ["M9", 295.0, 148.0],
  ["M9", 295.0, 172.0], ["M9", 295.0, 176.0], ["M9", 295.0, 180.0], ["M9", 295.0, 184.0], ["M9", 295.0, 188.0],
  ["M9", 295.0, 212.0], ["M9", 295.0, 216.0], ["M9", 295.0, 220.0], ["M9", 295.0, 224.0], ["M9", 295.0, 228.0],
  ["M9", 295.0, 252.0], ["M9", 295.0, 256.0], ["M9", 295.0, 260.0], ["M9", 295.0, 264.0], ["M9", 295.0, 268.0],
  ["M9", 295.0, 292.0], ["M9", 295.0, 296.0], ["M9", 295.0, 300.0], ["M9", 295.0, 304.0], ["M9", 295.0, 308.0],
  ["M9", 295.0, 332.0], ["M9", 295.0, 336.0], ["M9", 295.0, 340.0], ["M9", 295.0, 344.0], ["M9", 295.0, 348.0],
  ["M9", 295.0, 372.0], ["M9", 295.0, 376.0], ["M9", 295.0, 380.0], ["M9", 295.0, 384.0], ["M9", 295.0, 388.0],
  ["M9", 335.0, 12.0], ["M9", 335.0, 16.0], ["M9", 335.0, 20.0], ["M9", 335.0, 24.0], ["M9", 335.0, 28.0],
  ["M9", 335.0, 52.0], ["M9", 335.0, 56.0], ["M9", 335.0, 60.0], ["M9", 335.0, 64.0], ["M9", 335.0, 68.0],
  ["M9", 335.0, 92.0], ["M9", 335.0, 96.0], ["M9", 335.0, 100.0], ["M9", 335.0, 104.0], ["M9", 335.0, 108.0],
  ["M9", 335.0, 132.0], ["M9", 335.0, 136.0], ["M9", 335.0, 140.0], ["M9", 335.0, 144.0], ["M9", 335.0, 148.0],
  ["M9", 335.0, 172.0], ["M9", 335.0, 176.0], ["M9", 335.0, 180.0], ["M9", 335.0, 184.0], ["M9", 335.0, 188.0],
  ["M9", 335.0, 212.0], ["M9", 335.0, 216.0], ["M9", 335.0, 220.0], ["M9", 335.0, 224.0], ["M9", 335.0, 228.0],
  ["M9", 335.0, 252.0], ["M9", 335.0, 256.0], ["M9", 335.0, 260.0], ["M9", 335.0, 264.0], ["M9", 335.0, 268.0],
  ["M9", 335.0, 292.0], ["M9", 335.0, 296.0], ["M9", 335.0, 300.0], ["M9", 335.0, 304.0], ["M9", 335.0, 308.0],
  ["M9", 335.0, 332.0], ["M9", 335.0, 336.0], ["M9", 335.0, 340.0], ["M9", 335.0, 344.0], ["M9", 335.0, 348.0],
  ["M9", 335.0, 372.0], ["M9", 335.0, 376.0], ["M9", 335.0, 380.0], ["M9", 335.0, 384.0], ["M9", 335.0, 388.0],
  ["M9", 375.0, 12.0], ["M9", 375.0, 16.0], ["M9", 375.0, 20.0], ["M9", 375.0, 24.0], ["M9", 375.0, 28.0],
  ["M9", 375.0, 52.0], ["M9", 375.0, 56.0], ["M9", 375.0, 60.0], ["M9", 375.0, 64.0], ["M9", 375.0, 68.0],
  ["M9", 375.0, 92.0], ["M9", 375.0, 96.0], ["M9", 375.0, 100.0], ["M9", 375.0, 104.0], ["M9", 375.0, 108.0],
  ["M9", 375.0, 132.0], ["M9", 375.0, 136.0], ["M9", 375.0, 140.0], ["M9", 375.0, 144.0], ["M9", 375.0, 148.0],
  ["M9", 375.0, 172.0], ["M9", 375.0, 176.0], ["M9", 375.0, 180.0], ["M9", 375.0, 184.0], ["M9", 375.0, 188.0],
  ["M9", 375.0, 212.0], ["M9", 375.0, 216.0], ["M9", 375.0, 220.0], ["M9", 375.0, 224.0], ["M9", 375.0, 228.0],
  ["M9", 375.0, 252.0], ["M9", 375.0, 256.0], ["M9", 375.0, 260.0], ["M9", 375.0, 264.0], ["M9", 375.0, 268.0],
  ["M9", 375.0, 292.0], ["M9", 375.0, 296.0], ["M9", 375.0, 300.0], ["M9", 375.0, 304.0], ["M9", 375.0, 308.0],
  ["M9", 375.0, 332.0], ["M9", 375.0, 336.0], ["M9", 375.0, 340.0], ["M9", 375.0, 344.0], ["M9", 375.0, 348.0],
  ["M9", 375.0, 372.0], ["M9", 375.0, 376.0], ["M9", 375.0, 380.0], ["M9", 375.0, 384.0], ["M9", 375.0, 388.0],
  ["M9", 415.0, 12.0], ["M9", 415.0, 16.0], ["M9", 415.0, 20.0], ["M9", 415.0, 24.0], ["M9", 415.0, 28.0],
  ["M9", 415.0, 52.0], ["M9", 415.0, 56.0], ["M9", 415.0, 60.0], ["M9", 415.0, 64.0], ["M9", 415.0, 68.0],
  ["M9", 415.0, 92.0], ["M9", 415.0, 96.0], ["M9", 415.0, 100.0], ["M9", 415.0, 104.0], ["M9", 415.0, 108.0],
  ["M9", 415.0, 132.0], ["M9", 415.0, 136.0], ["M9", 415.0, 140.0], ["M9", 415.0, 144.0], ["M9", 415.0, 148.0],
  ["M9", 415.0, 172.0], ["M9", 415.0, 176.0], ["M9", 415.0, 180.0], ["M9", 415.0, 184.0], ["M9", 415.0, 188.0],
  ["M9", 415.0, 212.0], ["M9", 415.0, 216.0], ["M9", 415.0, 220.0], ["M9", 415.0, 224.0], ["M9", 415.0, 228.0],
  ["M9", 415.0, 252.0], ["M9", 415.0, 256.0], ["M9", 415.0, 260.0], ["M9", 415.0, 264.0], ["M9", 415.0, 268.0],
  ["M9", 415.0, 292.0], ["M9", 415.0, 296.0], ["M9", 415.0, 300.0], ["M9", 415.0, 304.0], ["M9", 415.0, 308.0],
  ["M9", 415.0, 332.0], ["M9", 415.0, 336.0], ["M9", 415.0, 340.0], ["M9", 415.0, 344.0], ["M9", 415.0, 348.0],
  ["M9", 415.0, 372.0], ["M9", 415.0, 376.0], ["M9", 415.0, 380.0], ["M9", 415.0, 384.0], ["M9", 415.0, 388.0],
  ["M9", 455.0, 12.0], ["M9", 455.0, 16.0], ["M9", 455.0, 20.0], ["M9", 455.0, 24.0], ["M9", 455.0, 28.0],
  ["M9", 455.0, 52.0], ["M9", 455.0, 56.0], ["M9", 455.0, 60.0], ["M9", 455.0, 64.0], ["M9", 455.0, 68.0],
  ["M9", 455.0, 92.0], ["M9", 455.0, 96.0], ["M9", 455.0, 100.0], ["M9", 455.0, 104.0], ["M9", 455.0, 108.0],
  ["M9", 455.0, 132.0], ["M9", 455.0, 136.0], ["M9", 455.0, 140.0], ["M9", 455.0, 144.0], ["M9", 455.0, 148.0],
  ["M9", 455.0, 172.0], ["M9", 455.0, 176.0], ["M9", 455.0, 180.0], ["M9", 455.0, 184.0], ["M9", 455.0, 188.0],
  ["M9", 455.0, 212.0], ["M9", 455.0, 216.0], ["M9", 455.0, 220.0], ["M9", 455.0, 224.0], ["M9", 455.0, 228.0],
  ["M9", 455.0, 252.0], ["M9", 455.0, 256.0], ["M9", 455.0, 260.0], ["M9", 455.0, 264.0], ["M9", 455.0, 268.0],
  ["M9", 455.0, 292.0], ["M9", 455.0, 296.0], ["M9", 455.0, 300.0], ["M9", 455.0, 304.0], ["M9", 455.0, 308.0],
  ["M9", 455.0, 332.0], ["M9", 455.0, 336.0], ["M9", 455.0, 340.0], ["M9", 455.0, 344.0], ["M9", 455.0, 348.0],
  ["M9", 455.0, 372.0], ["M9", 455.0, 376.0], ["M9", 455.0, 380.0], ["M9", 455.0, 384.0], ["M9", 455.0, 388.0],
  ["M9", 495.0, 12.0], ["M9", 495.0, 16.0], ["M9", 495.0, 20.0], ["M9", 495.0, 24.0], ["M9", 495.0, 28.0],
  ["M9", 495.0, 52.0], ["M9", 495.0, 56.0], ["M9", 495.0, 60.0], ["M9", 495.0, 64.0], ["M9", 495.0, 68.0],
  ["M9", 495.0, 92.0], ["M9", 495.0, 96.0], ["M9", 495.0, 100.0], ["M9", 495.0, 104.0], ["M9", 495.0, 108.0],
  ["M9", 495.0, 132.0], ["M9", 495.0, 136.0], ["M9", 495.0, 140.0], ["M9", 495.0, 144.0], ["M9", 495.0, 148.0],
  ["M9", 495.0, 172.0], ["M9", 495.0, 176.0], ["M9", 495.0, 180.0], ["M9", 495.0, 184.0], ["M9", 495.0, 188.0],
  ["M9", 495.0, 212.0], ["M9", 495.0, 216.0], ["M9", 495.0, 220.0], ["M9", 495.0, 224.0], ["M9", 495.0, 228.0],
  ["M9", 495.0, 252.0], ["M9", 495.0, 256.0], ["M9", 495.0, 260.0], ["M9", 495.0, 264.0], ["M9", 495.0, 268.0],
  ["M9", 495.0, 292.0], ["M9", 495.0, 296.0], ["M9", 495.0, 300.0], ["M9", 495.0, 304.0], ["M9", 495.0, 308.0],
  ["M9", 495.0, 332.0], ["M9", 495.0, 336.0], ["M9", 495.0, 340.0], ["M9", 495.0, 344.0], ["M9", 495.0, 348.0],
  ["M9", 495.0, 372.0], ["M9", 495.0, 376.0], ["M9", 495.0, 380.0], ["M9", 495.0, 384.0], ["M9", 495.0, 388.0],
  ["M9", 535.0, 12.0], ["M9", 535.0, 16.0], ["M9", 535.0, 20.0], ["M9", 535.0, 24.0], ["M9", 535.0, 28.0],
  ["M9", 535.0, 52.0], ["M9", 535.0, 56.0], ["M9", 535.0, 60.0], ["M9", 535.0, 64.0], ["M9", 535.0, 68.0],
  ["M9", 535.0, 92.0], ["M9", 535.0, 96.0], ["M9", 535.0, 100.0], ["M9", 535.0, 104.0], ["M9", 535.0, 108.0],
  ["M9", 535.0, 132.0], ["M9", 535.0, 136.0], ["M9", 535.0, 140.0], ["M9", 535.0, 144.0], ["M9", 535.0, 148.0],
  ["M9", 535.0, 172.0], ["M9", 535.0, 176.0], ["M9", 535.0, 180.0], ["M9", 535.0, 184.0], ["M9", 535.0, 188.0],
  ["M9", 535.0, 212.0], ["M9", 535.0, 216.0], ["M9", 535.0, 220.0], ["M9", 535.0, 224.0], ["M9", 535.0, 228.0],
  ["M9", 535.0, 252.0], ["M9", 535.0, 256.0], ["M9", 535.0, 260.0], ["M9", 535.0, 264.0], ["M9", 535.0, 268.0],
  ["M9", 535.0, 292.0], ["M9", 535.0, 296.0], ["M9", 535.0, 300.0], ["M9", 535.0, 304.0], ["M9", 535.0, 308.0],
  ["M9", 535.0, 332.0], ["M9", 535.0, 336.0], ["M9", 535.0, 340.0], ["M9", 535.0, 344.0], ["M9", 535.0, 348.0],
  ["M9", 535.0, 372.0], ["M9", 535.0, 376.0], ["M9", 535.0, 380.0], ["M9", 535.0, 384.0], ["M9", 535.0, 388.0],
  ["M9", 575.0, 12.0], ["M9", 575.0, 16.0], ["M9", 575.0, 20.0], ["M9", 575.0, 24.0], ["M9", 575.0, 28.0],
  ["M9", 575.0, 52.0], ["M9", 575.0, 56.0], ["M9", 575.0, 60.0], ["M9", 575.0, 64.0], ["M9", 575.0, 68.0],
  ["M9", 575.0, 92.0], ["M9", 575.0, 96.0], ["M9", 575.0, 100.0], ["M9", 575.0, 104.0], ["M9", 575.0, 108.0],
  ["M9", 575.0, 132.0], ["M9", 575.0, 136.0], ["M9", 575.0, 140.0], ["M9", 575.0, 144.0], ["M9", 575.0, 148.0],
  ["M9", 575.0, 172.0], ["M9", 575.0, 176.0], ["M9", 575.0, 180.0], ["M9", 575.0, 184.0], ["M9", 575.0, 188.0],
  ["M9", 575.0, 212.0], ["M9", 575.0, 216.0], ["M9", 575.0, 220.0], ["M9", 575.0, 224.0], ["M9", 575.0, 228.0],
  ["M9", 575.0, 252.0], ["M9", 575.0, 256.0], ["M9", 575.0, 260.0], ["M9", 575.0, 264.0], ["M9", 575.0, 268.0],
  ["M9", 575.0, 292.0], ["M9", 575.0, 296.0], ["M9", 575.0, 300.0], ["M9", 575.0, 304.0], ["M9", 575.0, 308.0],
  ["M9", 575.0, 332.0], ["M9", 575.0, 336.0], ["M9", 575.0, 340.0], ["M9", 575.0, 344.0], ["M9", 575.0, 348.0],
  ["M9", 575.0, 372.0], ["M9", 575.0, 376.0], ["M9", 575.0, 380.0], ["M9", 575.0, 384.0], ["M9", 575.0, 388.0],
  ["M9", 615.0, 12.0], ["M9", 615.0, 16.0], ["M9", 615.0, 20.0], ["M9", 615.0, 24.0], ["M9", 615.0, 28.0],
  ["M9", 615.0, 52.0], ["M9", 615.0, 56.0], ["M9", 615.0, 60.0], ["M9", 615.0, 64.0], ["M9", 615.0, 68.0],
  ["M9", 615.0, 92.0], ["M9", 615.0, 96.0], ["M9", 615.0, 100.0], ["M9", 615.0, 104.0], ["M9", 615.0, 108.0],
  ["M9", 615.0, 132.0], ["M9", 615.0, 136.0], ["M9", 615.0, 140.0], ["M9", 615.0, 144.0], ["M9", 615.0, 148.0],
  ["M9", 615.0, 172.0], ["M9", 615.0, 176.0], ["M9", 615.0, 180.0], ["M9", 615.0, 184.0], ["M9", 615.0, 188.0],
  ["M9", 615.0, 212.0], ["M9", 615.0, 216.0], ["M9", 615.0, 220.0], ["M9", 615.0, 224.0], ["M9", 615.0, 228.0],
  ["M9", 615.0, 252.0], ["M9", 615.0, 256.0], ["M9", 615.0, 260.0], ["M9", 615.0, 264.0], ["M9", 615.0, 268.0],
  ["M9", 615.0, 292.0], ["M9", 615.0, 296.0], ["M9", 615.0, 300.0], ["M9", 615.0, 304.0], ["M9", 615.0, 308.0],
  ["M9", 615.0, 332.0], ["M9", 615.0, 336.0], ["M9", 615.0, 340.0], ["M9", 615.0, 344.0], ["M9", 615.0, 348.0],
  ["M9", 615.0, 372.0], ["M9", 615.0, 376.0], ["M9", 615.0, 380.0], ["M9", 615.0, 384.0], ["M9", 615.0, 388.0],
  ["M9", 655.0, 12.0], ["M9", 655.0, 16.0], ["M9", 655.0, 20.0], ["M9", 655.0, 24.0], ["M9", 655.0, 28.0],
  ["M9", 655.0, 52.0], ["M9", 655.0, 56.0], ["M9", 655.0, 60.0], ["M9", 655.0, 64.0], ["M9", 655.0, 68.0],
  ["M9", 655.0, 92.0], ["M9", 655.0, 96.0], ["M9", 655.0, 100.0], ["M9", 655.0, 104.0], ["M9", 655.0, 108.0],
  ["M9", 655.0, 132.0], ["M9", 655.0, 136.0], ["M9", 655.0, 140.0], ["M9", 655.0, 144.0], ["M9", 655.0, 148.0],
  ["M9", 655.0, 172.0], ["M9", 655.0, 176.0], ["M9", 655.0, 180.0], ["M9", 655.0, 184.0], ["M9", 655.0, 188.0],
  ["M9", 655.0, 212.0], ["M9", 655.0, 216.0], ["M9", 655.0, 220.0], ["M9", 655.0, 224.0], ["M9", 655.0, 228.0],
  ["M9", 655.0, 252.0], ["M9", 655.0, 256.0], ["M9", 655.0, 260.0], ["M9", 655.0, 264.0], ["M9", 655.0, 268.0],
  ["M9", 655.0, 292.0], ["M9", 655.0, 296.0], ["M9", 655.0, 300.0], ["M9", 655.0, 304.0], ["M9", 655.0, 308.0],
  ["M9", 655.0, 332.0], ["M9", 655.0, 336.0], ["M9", 655.0, 340.0], ["M9", 655.0, 344.0], ["M9", 655.0, 348.0],
  ["M9", 655.0, 372.0], ["M9", 655.0, 376.0], ["M9", 655.0, 380.0], ["M9", 655.0, 384.0], ["M9", 655.0, 388.0],
  ["M9", 695.0, 12.0], ["M9", 695.0, 16.0], ["M9", 695.0, 20.0], ["M9", 695.0, 24.0], ["M9", 695.0, 28.0],
  ["M9", 695.0, 52.0], ["M9", 695.0, 56.0], ["M9", 695.0, 60.0], ["M9", 695.0, 64.0], ["M9", 695.0, 68.0],
  ["M9", 695.0, 92.0], ["M9", 695.0, 96.0], ["M9", 695.0, 100.0], ["M9", 695.0, 104.0], ["M9", 695.0, 108.0],
  ["M9", 695.0, 132.0], ["M9", 695.0, 136.0], ["M9", 695.0, 140.0], ["M9", 695.0, 144.0], ["M9", 695.0, 148.0],
  ["M9", 695.0, 172.0], ["M9", 695.0, 176.0], ["M9", 695.0, 180.0], ["M9", 695.0, 184.0], ["M9", 695.0, 188.0],
  ["M9", 695.0, 212.0], ["M9", 695.0, 216.0], ["M9", 695.0, 220.0], ["M9", 695.0, 224.0], ["M9", 695.0, 228.0],
  ["M9", 695.0, 252.0], ["M9", 695.0, 256.0], ["M9", 695.0, 260.0], ["M9", 695.0, 264.0], ["M9", 695.0, 268.0],
  ["M9", 695.0, 292.0], ["M9", 695.0, 296.0], ["M9", 695.0, 300.0], ["M9", 695.0, 304.0], ["M9", 695.0, 308.0],
  ["M9", 695.0, 332.0], ["M9", 695.0, 336.0], ["M9", 695.0, 340.0], ["M9", 695.0, 344.0], ["M9", 695.0, 348.0],
  ["M9", 695.0, 372.0], ["M9", 695.0, 376.0], ["M9", 695.0, 380.0], ["M9", 695.0, 384.0], ["M9", 695.0, 388.0],
  ["M9", 735.0, 12.0], ["M9", 735.0, 16.0], ["M9", 735.0, 20.0], ["M9", 735.0, 24.0], ["M9", 735.0, 28.0],
  ["M9", 735.0, 52.0], ["M9", 735.0, 56.0], ["M9", 735.0, 60.0], ["M9", 735.0, 64.0], ["M9", 735.0, 68.0],
  ["M9", 735.0, 92.0], ["M9", 735.0, 96.0], ["M9", 735.0, 100.0], ["M9", 735.0, 104.0], ["M9", 735.0, 108.0],
  ["M9", 735.0, 132.0], ["M9", 735.0, 136.0], ["M9", 735.0, 140.0], ["M9", 735.0, 144.0], ["M9", 735.0, 148.0],
  ["M9", 735.0, 172.0], ["M9", 735.0, 176.0], ["M9", 735.0, 180.0], ["M9", 735.0, 184.0], ["M9", 735.0, 188.0],
  ["M9", 735.0, 212.0], ["M9", 735.0, 216.0], ["M9", 735.0, 220.0], ["M9", 735.0, 224.0], ["M9", 735.0, 228.0],
  ["M9", 735.0, 252.0], ["M9", 735.0, 256.0], ["M9", 735.0, 260.0], ["M9", 735.0, 264.0], ["M9", 735.0, 268.0],
  ["M9", 735.0, 292.0], ["M9", 735.0, 296.0], ["M9", 735.0, 300.0], ["M9", 735.0, 304.0], ["M9", 735.0, 308.0],
  ["M9", 735.0, 332.0], ["M9", 735.0, 336.0], ["M9", 735.0, 340.0], ["M9", 735.0, 344.0], ["M9", 735.0, 348.0],
  ["M9", 735.0, 372.0], ["M9", 735.0, 376.0], ["M9", 735.0, 380.0], ["M9", 735.0, 384.0], ["M9", 735.0, 388.0],
]
sources.VSS = [
  ["M9", 5.0, 32.0], ["M9", 5.0, 36.0], ["M9", 5.0, 40.0], ["M9", 5.0, 44.0], ["M9", 5.0, 48.0],
  ["M9", 5.0, 72.0], ["M9", 5.0, 76.0], ["M9", 5.0, 80.0], ["M9", 5.0, 84.0], ["M9", 5.0, 88.0],
  ["M9", 5.0, 112.0], ["M9", 5.0, 116.0], ["M9", 5.0, 120.0], ["M9", 5.0, 124.0], ["M9", 5.0, 128.0],
  ["M9", 5.0, 152.0], ["M9", 5.0, 156.0], ["M9", 5.0, 160.0], ["M9", 5.0, 164.0], ["M9", 5.0, 168.0],
  ["M9", 5.0, 192.0], ["M9", 5.0, 196.0], ["M9", 5.0, 200.0], ["M9", 5.0, 204.0], ["M9", 5.0, 208.0],
  ["M9", 5.0, 232.0], ["M9", 5.0, 236.0], ["M9", 5.0, 240.0], ["M9", 5.0, 244.0], ["M9", 5.0, 248.0],
  ["M9", 5.0, 272.0], ["M9", 5.0, 276.0], ["M9", 5.0, 280.0], ["M9", 5.0, 284.0], ["M9", 5.0, 288.0],
  ["M9", 5.0, 312.0], ["M9", 5.0, 316.0], ["M9", 5.0, 320.0], ["M9", 5.0, 324.0], ["M9", 5.0, 328.0],
  ["M9", 5.0, 352.0], ["M9", 5.0, 356.0], ["M9", 5.0, 360.0], ["M9", 5.0, 364.0], ["M9", 5.0, 368.0],
  ["M9", 45.0, 32.0], ["M9", 45.0, 36.0], ["M9", 45.0, 40.0], ["M9", 45.0, 44.0], ["M9", 45.0, 48.0],
  ["M9", 45.0, 72.0], ["M9", 45.0, 76.0], ["M9", 45.0, 80.0], ["M9", 45.0, 84.0], ["M9", 45.0, 88.0],
  ["M9", 45.0, 112.0], ["M9", 45.0, 116.0], ["M9", 45.0, 120.0], ["M9", 45.0, 124.0], ["M9", 45.0, 128.0],
  ["M9", 45.0, 152.0], ["M9", 45.0, 156.0], ["M9", 45.0, 160.0], ["M9", 45.0, 164.0], ["M9", 45.0, 168.0],
  ["M9", 45.0, 192.0], ["M9", 45.0, 196.0], ["M9", 45.0, 200.0], ["M9", 45.0, 204.0], ["M9", 45.0, 208.0],
  ["M9", 45.0, 232.0], ["M9", 45.0, 236.0], ["M9", 45.0, 240.0], ["M9", 45.0, 244.0], ["M9", 45.0, 248.0],
  ["M9", 45.0, 272.0], ["M9", 45.0, 276.0], ["M9", 45.0, 280.0], ["M9", 45.0, 284.0], ["M9", 45.0, 288.0],
  ["M9", 45.0, 312.0], ["M9", 45.0, 316.0], ["M9", 45.0, 320.0], ["M9", 45.0, 324.0], ["M9", 45.0, 328.0],
  ["M9", 45.0, 352.0], ["M9", 45.0, 356.0], ["M9", 45.0, 360.0], ["M9", 45.0, 364.0], ["M9", 45.0, 368.0],
  ["M9", 85.0, 32.0], ["M9", 85.0, 36.0], ["M9", 85.0, 40.0], ["M9", 85.0, 44.0], ["M9", 85.0, 48.0],
  ["M9", 85.0, 72.0], ["M9", 85.0, 76.0], ["M9", 85.0, 80.0], ["M9", 85.0, 84.0], ["M9", 85.0, 88.0],
  ["M9", 85.0, 112.0], ["M9", 85.0, 116.0], ["M9", 85.0, 120.0], ["M9", 85.0, 124.0], ["M9", 85.0, 128.0],
  ["M9", 85.0, 152.0], ["M9", 85.0, 156.0], ["M9", 85.0, 160.0], ["M9", 85.0, 164.0], ["M9", 85.0, 168.0],
  ["M9", 85.0, 192.0], ["M9", 85.0, 196.0], ["M9", 85.0, 200.0], ["M9", 85.0, 204.0], ["M9", 85.0, 208.0],
  ["M9", 85.0, 232.0], ["M9", 85.0, 236.0], ["M9", 85.0, 240.0], ["M9", 85.0, 244.0], ["M9", 85.0, 248.0],
  ["M9", 85.0, 272.0], ["M9", 85.0, 276.0], ["M9", 85.0, 280.0], ["M9", 85.0, 284.0], ["M9", 85.0, 288.0],
  ["M9", 85.0, 312.0], ["M9", 85.0, 316.0], ["M9", 85.0, 320.0], ["M9", 85.0, 324.0], ["M9", 85.0, 328.0],
  ["M9", 85.0, 352.0], ["M9", 85.0, 356.0], ["M9", 85.0, 360.0], ["M9", 85.0, 364.0], ["M9", 85.0, 368.0],
  ["M9", 125.0, 32.0], ["M9", 125.0, 36.0], ["M9", 125.0, 40.0], ["M9", 125.0, 44.0], ["M9", 125.0, 48.0],
  ["M9", 125.0, 72.0], ["M9", 125.0, 76.0], ["M9", 125.0, 80.0], ["M9", 125.0, 84.0], ["M9", 125.0, 88.0],
  ["M9", 125.0, 112.0], ["M9", 125.0, 116.0], ["M9", 125.0, 120.0], ["M9", 125.0, 124.0], ["M9", 125.0, 128.0],
  ["M9", 125.0, 152.0], ["M9", 125.0, 156.0], ["M9", 125.0, 160.0], ["M9", 125.0, 164.0], ["M9", 125.0, 168.0],
  ["M9", 125.0, 192.0], ["M9", 125.0, 196.0], ["M9", 125.0, 200.0], ["M9", 125.0, 204.0], ["M9", 125.0, 208.0],
  ["M9", 125.0, 232.0], ["M9", 125.0, 236.0], ["M9", 125.0, 240.0], ["M9", 125.0, 244.0], ["M9", 125.0, 248.0],
  ["M9", 125.0, 272.0], ["M9", 125.0, 276.0], ["M9", 125.0, 280.0], ["M9", 125.0, 284.0], ["M9", 125.0, 288.0],
  ["M9", 125.0, 312.0], ["M9", 125.0, 316.0], ["M9", 125.0, 320.0], ["M9", 125.0, 324.0], ["M9", 125.0, 328.0],
  ["M9", 125.0, 352.0], ["M9", 125.0, 356.0], ["M9", 125.0, 360.0], ["M9", 125.0, 364.0], ["M9", 125.0, 368.0],
  ["M9", 165.0, 32.0], ["M9", 165.0, 36.0], ["M9", 165.0, 40.0], ["M9", 165.0, 44.0], ["M9", 165.0, 48.0],
  ["M9", 165.0, 72.0], ["M9", 165.0, 76.0], ["M9", 165.0, 80.0], ["M9", 165.0, 84.0], ["M9", 165.0, 88.0],
  ["M9", 165.0, 112.0], ["M9", 165.0, 116.0], ["M9", 165.0, 120.0], ["M9", 165.0, 124.0], ["M9", 165.0, 128.0],
  ["M9", 165.0, 152.0], ["M9", 165.0, 156.0], ["M9", 165.0, 160.0], ["M9", 165.0, 164.0], ["M9", 165.0, 168.0],
  ["M9", 165.0, 192.0], ["M9", 165.0, 196.0], ["M9", 165.0, 200.0], ["M9", 165.0, 204.0], ["M9", 165.0, 208.0],
  ["M9", 165.0, 232.0], ["M9", 165.0, 236.0], ["M9", 165.0, 240.0], ["M9", 165.0, 244.0], ["M9", 165.0, 248.0],
  ["M9", 165.0, 272.0], ["M9", 165.0, 276.0], ["M9", 165.0, 280.0], ["M9", 165.0, 284.0], ["M9", 165.0, 288.0],
  ["M9", 165.0, 312.0], ["M9", 165.0, 316.0], ["M9", 165.0, 320.0], ["M9", 165.0, 324.0], ["M9", 165.0, 328.0],
  ["M9", 165.0, 352.0], ["M9", 165.0, 356.0], ["M9", 165.0, 360.0], ["M9", 165.0, 364.0], ["M9", 165.0, 368.0],
  ["M9", 205.0, 32.0], ["M9", 205.0, 36.0], ["M9", 205.0, 40.0], ["M9", 205.0, 44.0], ["M9", 205.0, 48.0],
  ["M9", 205.0, 72.0], ["M9", 205.0, 76.0], ["M9", 205.0, 80.0], ["M9", 205.0, 84.0], ["M9", 205.0, 88.0],
  ["M9", 205.0, 112.0], ["M9", 205.0, 116.0], ["M9", 205.0, 120.0], ["M9", 205.0, 124.0], ["M9", 205.0, 128.0],
  ["M9", 205.0, 152.0], ["M9", 205.0, 156.0], ["M9", 205.0, 160.0], ["M9", 205.0, 164.0], ["M9", 205.0, 168.0],
  ["M9", 205.0, 192.0], ["M9", 205.0, 196.0], ["M9", 205.0, 200.0], ["M9", 205.0, 204.0], ["M9", 205.0, 208.0],
  ["M9", 205.0, 232.0], ["M9", 205.0, 236.0], ["M9", 205.0, 240.0], ["M9", 205.0, 244.0], ["M9", 205.0, 248.0],
  ["M9", 205.0, 272.0], ["M9", 205.0, 276.0], ["M9", 205.0, 280.0], ["M9", 205.0, 284.0], ["M9", 205.0, 288.0],
  ["M9", 205.0, 312.0], ["M9", 205.0, 316.0], ["M9", 205.0, 320.0], ["M9", 205.0, 324.0], ["M9", 205.0, 328.0],
  ["M9", 205.0, 352.0], ["M9", 205.0, 356.0], ["M9", 205.0, 360.0], ["M9", 205.0, 364.0], ["M9", 205.0, 368.0],
  ["M9", 245.0, 32.0], ["M9", 245.0, 36.0], ["M9", 245.0, 40.0], ["M9", 245.0, 44.0], ["M9", 245.0, 48.0],
  ["M9", 245.0, 72.0], ["M9", 245.0, 76.0], ["M9", 245.0, 80.0], ["M9", 245.0, 84.0], ["M9", 245.0, 88.0],
  ["M9", 245.0, 112.0], ["M9", 245.0, 116.0], ["M9", 245.0, 120.0], ["M9", 245.0, 124.0], ["M9", 245.0, 128.0],
  ["M9", 245.0, 152.0], ["M9", 245.0, 156.0], ["M9", 245.0, 160.0], ["M9", 245.0, 164.0], ["M9", 245.0, 168.0],
  ["M9", 245.0, 192.0], ["M9", 245.0, 196.0], ["M9", 245.0, 200.0], ["M9", 245.0, 204.0], ["M9", 245.0, 208.0],
  ["M9", 245.0, 232.0], ["M9", 245.0, 236.0], ["M9", 245.0, 240.0], ["M9", 245.0, 244.0], ["M9", 245.0, 248.0],
  ["M9", 245.0, 272.0], ["M9", 245.0, 276.0], ["M9", 245.0, 280.0], ["M9", 245.0, 284.0], ["M9", 245.0, 288.0],
  ["M9", 245.0, 312.0], ["M9", 245.0, 316.0], ["M9", 245.0, 320.0], ["M9", 245.0, 324.0], ["M9", 245.0, 328.0],
  ["M9", 245.0, 352.0], ["M9", 245.0, 356.0], ["M9", 245.0, 360.0], ["M9", 245.0, 364.0], ["M9", 245.0, 368.0],
  ["M9", 285.0, 32.0], ["M9", 285.0, 36.0], ["M9", 285.0, 40.0], ["M9", 285.0, 44.0], ["M9", 285.0, 48.0],
  ["M9", 285.0, 72.0], ["M9", 285.0, 76.0], ["M9", 285.0, 80.0], ["M9", 285.0, 84.0], ["M9", 285.0, 88.0],
  ["M9", 285.0, 112.0], ["M9", 285.0, 116.0], ["M9", 285.0, 120.0], ["M9", 285.0, 124.0], ["M9", 285.0, 128.0],
  ["M9", 285.0, 152.0], ["M9", 285.0, 156.0], ["M9", 285.0, 160.0], ["M9", 285.0, 164.0], ["M9", 285.0, 168.0],
  ["M9", 285.0, 192.0], ["M9", 285.0, 196.0], ["M9", 285.0, 200.0], ["M9", 285.0, 204.0], ["M9", 285.0, 208.0],
  ["M9", 285.0, 232.0], ["M9", 285.0, 236.0], ["M9", 285.0, 240.0], ["M9", 285.0, 244.0], ["M9", 285.0, 248.0],
  ["M9", 285.0, 272.0], ["M9", 285.0, 276.0], ["M9", 285.0, 280.0], ["M9", 285.0, 284.0], ["M9", 285.0, 288.0],
  ["M9", 285.0, 312.0], ["M9", 285.0, 316.0], ["M9", 285.0, 320.0], ["M9", 285.0, 324.0], ["M9", 285.0, 328.0],
  ["M9", 285.0, 352.0], ["M9", 285.0, 356.0], ["M9", 285.0, 360.0], ["M9", 285.0, 364.0], ["M9", 285.0, 368.0],
  ["M9", 325.0, 32.0], ["M9", 325.0, 36.0], ["M9", 325.0, 40.0], ["M9", 325.0, 44.0], ["M9", 325.0, 48.0],
  ["M9", 325.0, 72.0], ["M9", 325.0, 76.0], ["M9", 325.0, 80.0], ["M9", 325.0, 84.0], ["M9", 325.0, 88.0],
  ["M9", 325.0, 112.0], ["M9", 325.0, 116.0], ["M9", 325.0, 120.0], ["M9", 325.0, 124.0], ["M9", 325.0, 128.0],
  ["M9", 325.0, 152.0], ["M9", 325.0, 156.0], ["M9", 325.0, 160.0], ["M9", 325.0, 164.0], ["M9", 325.0, 168.0],
  ["M9", 325.0, 192.0], ["M9", 325.0, 196.0], ["M9", 325.0, 200.0], ["M9", 325.0, 204.0], ["M9", 325.0, 208.0],
  ["M9", 325.0, 232.0], ["M9", 325.0, 236.0], ["M9", 325.0, 240.0], ["M9", 325.0, 244.0], ["M9", 325.0, 248.0],
  ["M9", 325.0, 272.0], ["M9", 325.0, 276.0], ["M9", 325.0, 280.0], ["M9", 325.0, 284.0], ["M9", 325.0, 288.0],
  ["M9", 325.0, 312.0], ["M9", 325.0, 316.0], ["M9", 325.0, 320.0], ["M9", 325.0, 324.0], ["M9", 325.0, 328.0],
  ["M9", 325.0, 352.0], ["M9", 325.0, 356.0], ["M9", 325.0, 360.0], ["M9", 325.0, 364.0], ["M9", 325.0, 368.0],
  ["M9", 365.0, 32.0], ["M9", 365.0, 36.0], ["M9", 365.0, 40.0], ["M9", 365.0, 44.0], ["M9", 365.0, 48.0],
  ["M9", 365.0, 72.0], ["M9", 365.0, 76.0], ["M9", 365.0, 80.0], ["M9", 365.0, 84.0], ["M9", 365.0, 88.0],
  ["M9", 365.0, 112.0], ["M9", 365.0, 116.0], ["M9", 365.0, 120.0], ["M9", 365.0, 124.0], ["M9", 365.0, 128.0],
  ["M9", 365.0, 152.0], ["M9", 365.0, 156.0], ["M9", 365.0, 160.0], ["M9", 365.0, 164.0], ["M9", 365.0, 168.0],
  ["M9", 365.0, 192.0], ["M9", 365.0, 196.0], ["M9", 365.0, 200.0], ["M9", 365.0, 204.0], ["M9", 365.0, 208.0],
  ["M9", 365.0, 232.0], ["M9", 365.0, 236.0], ["M9", 365.0, 240.0], ["M9", 365.0, 244.0], ["M9", 365.0, 248.0],
  ["M9", 365.0, 272.0], ["M9", 365.0, 276.0], ["M9", 365.0, 280.0], ["M9", 365.0, 284.0], ["M9", 365.0, 288.0],
  ["M9", 365.0, 312.0], ["M9", 365.0, 316.0], ["M9", 365.0, 320.0], ["M9", 365.0, 324.0], ["M9", 365.0, 328.0],
  ["M9", 365.0, 352.0], ["M9", 365.0, 356.0], ["M9", 365.0, 360.0], ["M9", 365.0, 364.0], ["M9", 365.0, 368.0],
  ["M9", 405.0, 32.0], ["M9", 405.0, 36.0], ["M9", 405.0, 40.0], ["M9", 405.0, 44.0], ["M9", 405.0, 48.0],
  ["M9", 405.0, 72.0], ["M9", 405.0, 76.0], ["M9", 405.0, 80.0], ["M9", 405.0, 84.0], ["M9", 405.0, 88.0],
  ["M9", 405.0, 112.0], ["M9", 405.0, 116.0], ["M9", 405.0, 120.0], ["M9", 405.0, 124.0], ["M9", 405.0, 128.0],
  ["M9", 405.0, 152.0], ["M9", 405.0, 156.0], ["M9", 405.0, 160.0], ["M9", 405.0, 164.0], ["M9", 405.0, 168.0],
  ["M9", 405.0, 192.0], ["M9", 405.0, 196.0], ["M9", 405.0, 200.0], ["M9", 405.0, 204.0], ["M9", 405.0, 208.0],
  ["M9", 405.0, 232.0], ["M9", 405.0, 236.0], ["M9", 405.0, 240.0], ["M9", 405.0, 244.0], ["M9", 405.0, 248.0],
  ["M9", 405.0, 272.0], ["M9", 405.0, 276.0], ["M9", 405.0, 280.0], ["M9", 405.0, 284.0], ["M9", 405.0, 288.0],
  ["M9", 405.0, 312.0], ["M9", 405.0, 316.0], ["M9", 405.0, 320.0], ["M9", 405.0, 324.0], ["M9", 405.0, 328.0],
  ["M9", 405.0, 352.0], ["M9", 405.0, 356.0], ["M9", 405.0, 360.0], ["M9", 405.0, 364.0], ["M9", 405.0, 368.0],
  ["M9", 445.0, 32.0], ["M9", 445.0, 36.0], ["M9", 445.0, 40.0], ["M9", 445.0, 44.0], ["M9", 445.0, 48.0],
  ["M9", 445.0, 72.0], ["M9", 445.0, 76.0], ["M9", 445.0, 80.0], ["M9", 445.0, 84.0], ["M9", 445.0, 88.0],
  ["M9", 445.0, 112.0], ["M9", 445.0, 116.0], ["M9", 445.0, 120.0], ["M9", 445.0, 124.0], ["M9", 445.0, 128.0],
  ["M9", 445.0, 152.0], ["M9", 445.0, 156.0], ["M9", 445.0, 160.0], ["M9", 445.0, 164.0], ["M9", 445.0, 168.0],
  ["M9", 445.0, 192.0], ["M9", 445.0, 196.0], ["M9", 445.0, 200.0], ["M9", 445.0, 204.0], ["M9", 445.0, 208.0],
  ["M9", 445.0, 232.0], ["M9", 445.0, 236.0], ["M9", 445.0, 240.0], ["M9", 445.0, 244.0], ["M9", 445.0, 248.0],
  ["M9", 445.0, 272.0], ["M9", 445.0, 276.0], ["M9", 445.0, 280.0], ["M9", 445.0, 284.0], ["M9", 445.0, 288.0],
  ["M9", 445.0, 312.0], ["M9", 445.0, 316.0], ["M9", 445.0, 320.0], ["M9", 445.0, 324.0], ["M9", 445.0, 328.0],
  ["M9", 445.0, 352.0], ["M9", 445.0, 356.0], ["M9", 445.0, 360.0], ["M9", 445.0, 364.0], ["M9", 445.0, 368.0],
  ["M9", 485.0, 32.0], ["M9", 485.0, 36.0], ["M9", 485.0, 40.0], ["M9", 485.0, 44.0], ["M9", 485.0, 48.0],
  ["M9", 485.0, 72.0], ["M9", 485.0, 76.0], ["M9", 485.0, 80.0], ["M9", 485.0, 84.0], ["M9", 485.0, 88.0],
  ["M9", 485.0, 112.0], ["M9", 485.0, 116.0], ["M9", 485.0, 120.0], ["M9", 485.0, 124.0], ["M9", 485.0, 128.0],
  ["M9", 485.0, 152.0], ["M9", 485.0, 156.0], ["M9", 485.0, 160.0], ["M9", 485.0, 164.0], ["M9", 485.0, 168.0],
  ["M9", 485.0, 192.0], ["M9", 485.0, 196.0], ["M9", 485.0, 200.0], ["M9", 485.0, 204.0], ["M9", 485.0, 208.0],
  ["M9", 485.0, 232.0], ["M9", 485.0, 236.0], ["M9", 485.0, 240.0], ["M9", 485.0, 244.0], ["M9", 485.0, 248.0],
  ["M9", 485.0, 272.0], ["M9", 485.0, 276.0], ["M9", 485.0, 280.0], ["M9", 485.0, 284.0], ["M9", 485.0, 288.0],
  ["M9", 485.0, 312.0], ["M9", 485.0, 316.0], ["M9", 485.0, 320.0], ["M9", 485.0, 324.0], ["M9", 485.0, 328.0],
  ["M9", 485.0, 352.0], ["M9", 485.0, 356.0], ["M9", 485.0, 360.0], ["M9", 485.0, 364.0], ["M9", 485.0, 368.0],
  ["M9", 525.0, 32.0], ["M9", 525.0, 36.0], ["M9", 525.0, 40.0], ["M9", 525.0, 44.0], ["M9", 525.0, 48.0],
  ["M9", 525.0, 72.0], ["M9", 525.0, 76.0], ["M9", 525.0, 80.0], ["M9", 525.0, 84.0], ["M9", 525.0, 88.0],
  ["M9", 525.0, 112.0], ["M9", 525.0, 116.0], ["M9", 525.0, 120.0], ["M9", 525.0, 124.0], ["M9", 525.0, 128.0],
  ["M9", 525.0, 152.0], ["M9", 525.0, 156.0], ["M9", 525.0, 160.0], ["M9", 525.0, 164.0], ["M9", 525.0, 168.0],
  ["M9", 525.0, 192.0], ["M9", 525.0, 196.0], ["M9", 525.0, 200.0], ["M9", 525.0, 204.0], ["M9", 525.0, 208.0],
  ["M9", 525.0, 232.0], ["M9", 525.0, 236.0], ["M9", 525.0, 240.0], ["M9", 525.0, 244.0], ["M9", 525.0, 248.0],
  ["M9", 525.0, 272.0], ["M9", 525.0, 276.0], ["M9", 525.0, 280.0], ["M9", 525.0, 284.0], ["M9", 525.0, 288.0],
  ["M9", 525.0, 312.0], ["M9", 525.0, 316.0], ["M9", 525.0, 320.0], ["M9", 525.0, 324.0], ["M9", 525.0, 328.0],
  ["M9", 525.0, 352.0], ["M9", 525.0, 356.0], ["M9", 525.0, 360.0], ["M9", 525.0, 364.0], ["M9", 525.0, 368.0],
  ["M9", 565.0, 32.0], ["M9", 565.0, 36.0], ["M9", 565.0, 40.0], ["M9", 565.0, 44.0], ["M9", 565.0, 48.0],
  ["M9", 565.0, 72.0], ["M9", 565.0, 76.0], ["M9", 565.0, 80.0], ["M9", 565.0, 84.0], ["M9", 565.0, 88.0],
  ["M9", 565.0, 112.0], ["M9", 565.0, 116.0], ["M9", 565.0, 120.0], ["M9", 565.0, 124.0], ["M9", 565.0, 128.0],
  ["M9", 565.0, 152.0], ["M9", 565.0, 156.0], ["M9", 565.0, 160.0], ["M9", 565.0, 164.0], ["M9", 565.0, 168.0],
  ["M9", 565.0, 192.0], ["M9", 565.0, 196.0], ["M9", 565.0, 200.0], ["M9", 565.0, 204.0], ["M9", 565.0, 208.0],
  ["M9", 565.0, 232.0], ["M9", 565.0, 236.0], ["M9", 565.0, 240.0], ["M9", 565.0, 244.0], ["M9", 565.0, 248.0],
  ["M9", 565.0, 272.0], ["M9", 565.0, 276.0], ["M9", 565.0, 280.0], ["M9", 565.0, 284.0], ["M9", 565.0, 288.0],
  ["M9", 565.0, 312.0], ["M9", 565.0, 316.0], ["M9", 565.0, 320.0], ["M9", 565.0, 324.0], ["M9", 565.0, 328.0],
  ["M9", 565.0, 352.0], ["M9", 565.0, 356.0], ["M9", 565.0, 360.0], ["M9", 565.0, 364.0], ["M9", 565.0, 368.0],
  ["M9", 605.0, 32.0], ["M9", 605.0, 36.0], ["M9", 605.0, 40.0], ["M9", 605.0, 44.0], ["M9", 605.0, 48.0],
  ["M9", 605.0, 72.0], ["M9", 605.0, 76.0], ["M9", 605.0, 80.0], ["M9", 605.0, 84.0], ["M9", 605.0, 88.0],
  ["M9", 605.0, 112.0], ["M9", 605.0, 116.0], ["M9", 605.0, 120.0], ["M9", 605.0, 124.0], ["M9", 605.0, 128.0],
  ["M9", 605.0, 152.0], ["M9", 605.0, 156.0], ["M9", 605.0, 160.0], ["M9", 605.0, 164.0], ["M9", 605.0, 168.0],
  ["M9", 605.0, 192.0], ["M9", 605.0, 196.0], ["M9", 605.0, 200.0], ["M9", 605.0, 204.0], ["M9", 605.0, 208.0],
  ["M9", 605.0, 232.0], ["M9", 605.0, 236.0], ["M9", 605.0, 240.0], ["M9", 605.0, 244.0], ["M9", 605.0, 248.0],
  ["M9", 605.0, 272.0], ["M9", 605.0, 276.0], ["M9", 605.0, 280.0], ["M9", 605.0, 284.0], ["M9", 605.0, 288.0],
  ["M9", 605.0, 312.0], ["M9", 605.0, 316.0], ["M9", 605.0, 320.0], ["M9", 605.0, 324.0], ["M9", 605.0, 328.0],
  ["M9", 605.0, 352.0], ["M9", 605.0, 356.0], ["M9", 605.0, 360.0], ["M9", 605.0, 364.0], ["M9", 605.0, 368.0],
  ["M9", 645.0, 32.0], ["M9", 645.0, 36.0], ["M9", 645.0, 40.0], ["M9", 645.0, 44.0], ["M9", 645.0, 48.0],
  ["M9", 645.0, 72.0], ["M9", 645.0, 76.0], ["M9", 645.0, 80.0], ["M9", 645.0, 84.0], ["M9", 645.0, 88.0],
  ["M9", 645.0, 112.0], ["M9", 645.0, 116.0], ["M9", 645.0, 120.0], ["M9", 645.0, 124.0], ["M9", 645.0, 128.0],
  ["M9", 645.0, 152.0], ["M9", 645.0, 156.0], ["M9", 645.0, 160.0], ["M9", 645.0, 164.0], ["M9", 645.0, 168.0],
  ["M9", 645.0, 192.0], ["M9", 645.0, 196.0], ["M9", 645.0, 200.0], ["M9", 645.0, 204.0], ["M9", 645.0, 208.0],
  ["M9", 645.0, 232.0], ["M9", 645.0, 236.0], ["M9", 645.0, 240.0], ["M9", 645.0, 244.0], ["M9", 645.0, 248.0],
  ["M9", 645.0, 272.0], ["M9", 645.0, 276.0], ["M9", 645.0, 280.0], ["M9", 645.0, 284.0], ["M9", 645.0, 288.0],
  ["M9", 645.0, 312.0], ["M9", 645.0, 316.0], ["M9", 645.0, 320.0], ["M9", 645.0, 324.0], ["M9", 645.0, 328.0],
  ["M9", 645.0, 352.0], ["M9", 645.0, 356.0], ["M9", 645.0, 360.0], ["M9", 645.0, 364.0], ["M9", 645.0, 368.0],
  ["M9", 685.0, 32.0], ["M9", 685.0, 36.0], ["M9", 685.0, 40.0], ["M9", 685.0, 44.0], ["M9", 685.0, 48.0],
  ["M9", 685.0, 72.0], ["M9", 685.0, 76.0], ["M9", 685.0, 80.0], ["M9", 685.0, 84.0], ["M9", 685.0, 88.0],
  ["M9", 685.0, 112.0], ["M9", 685.0, 116.0], ["M9", 685.0, 120.0], ["M9", 685.0, 124.0], ["M9", 685.0, 128.0],
  ["M9", 685.0, 152.0], ["M9", 685.0, 156.0], ["M9", 685.0, 160.0], ["M9", 685.0, 164.0], ["M9", 685.0, 168.0],
  ["M9", 685.0, 192.0], ["M9", 685.0, 196.0], ["M9", 685.0, 200.0], ["M9", 685.0, 204.0], ["M9", 685.0, 208.0],
  ["M9", 685.0, 232.0], ["M9", 685.0, 236.0], ["M9", 685.0, 240.0], ["M9", 685.0, 244.0], ["M9", 685.0, 248.0],
  ["M9", 685.0, 272.0], ["M9", 685.0, 276.0], ["M9", 685.0, 280.0], ["M9", 685.0, 284.0], ["M9", 685.0, 288.0],
  ["M9", 685.0, 312.0], ["M9", 685.0, 316.0], ["M9", 685.0, 320.0], ["M9", 685.0, 324.0], ["M9", 685.0, 328.0],
  ["M9", 685.0, 352.0], ["M9", 685.0, 356.0], ["M9", 685.0, 360.0], ["M9", 685.0, 364.0], ["M9", 685.0, 368.0],
  ["M9", 725.0, 32.0], ["M9", 725.0, 36.0], ["M9", 725.0, 40.0], ["M9", 725.0, 44.0], ["M9", 725.0, 48.0],
  ["M9", 725.0, 72.0], ["M9", 725.0, 76.0], ["M9", 725.0, 80.0], ["M9", 725.0, 84.0], ["M9", 725.0, 88.0],
  ["M9", 725.0, 112.0], ["M9", 725.0, 116.0], ["M9", 725.0, 120.0], ["M9", 725.0, 124.0], ["M9", 725.0, 128.0],
  ["M9", 725.0, 152.0], ["M9", 725.0, 156.0], ["M9", 725.0, 160.0], ["M9", 725.0, 164.0], ["M9", 725.0, 168.0],
  ["M9", 725.0, 192.0], ["M9", 725.0, 196.0], ["M9", 725.0, 200.0], ["M9", 725.0, 204.0], ["M9", 725.0, 208.0],
  ["M9", 725.0, 232.0], ["M9", 725.0, 236.0], ["M9", 725.0, 240.0], ["M9", 725.0, 244.0], ["M9", 725.0, 248.0],
  ["M9", 725.0, 272.0], ["M9", 725.0, 276.0], ["M9", 725.0, 280.0], ["M9", 725.0, 284.0], ["M9", 725.0, 288.0],
  ["M9", 725.0, 312.0], ["M9", 725.0, 316.0], ["M9", 725.0, 320.0], ["M9", 725.0, 324.0], ["M9", 725.0, 328.0],
  ["M9", 725.0, 352.0], ["M9", 725.0, 356.0], ["M9", 725.0, 360.0], ["M9", 725.0, 364.0], ["M9", 725.0, 368.0],
]

# A request addresses a whole 16-byte beat, and the byte enables choose within it
[[allow]]
what = "unread_input"
names = ["core0_req_addr[0]", "core0_req_addr[1]", "core0_req_addr[2]", "core0_req_addr[3]",
         "core1_req_addr[0]", "core1_req_addr[1]", "core1_req_addr[2]", "core1_req_addr[3]",
         "core2_req_addr[0]", "core2_req_addr[1]", "core2_req_addr[2]", "core2_req_addr[3]",
         "core3_req_addr[0]", "core3_req_addr[1]", "core3_req_addr[2]", "core3_req_addr[3]"]
reason = "the byte offset within a beat is not used, since a request always addresses its whole beat"

# APB to core: toggle handshake of an access, its acknowledge, and the error log's flag
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_error_log.log_not_empty", "u_registers.acknowledge"]
reason = "each toggle or level crosses through two flops into the other clock's domain"

# resets: asserted at once, released through two flops in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first", "u_reset.u_core_sync.sync_rst_n"]
reason = "rst_n is asynchronous and is released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.first", "u_reset.u_apb_sync.sync_rst_n"]
reason = "presetn is asynchronous and is released through the APB domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_apb_sync.sync_rst_n", "u_reset.u_core_sync.sync_rst_n"]
reason = "each domain sees the other's reset only through a reset synchronizer of its own"

# APB access fields and read data, held for the whole handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.access_fields", "u_apb.access_word", "u_apb.access_write", "u_apb.access_slice"]
reason = "the access is held until its acknowledge returns, and the core side takes it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_apb.apb_prdata"]
reason = "read data is held until the next access, and the APB side takes it on the synchronized acknowledge"

# scan input in the functional mode
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan_in is read only while scan_en selects the scan inputs, in the shift mode; it is held still in the functional mode"
