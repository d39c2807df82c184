# Top level sign-off
include = "signoff/l2_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/l2_top/synth/l2_top.v"
def = "build/l2_top/final/l2_top.def"
gds = "build/l2_top/final/l2_top.gds"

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
lef = "build/l2_slice/views/l2_slice.lef"
gds = "build/l2_slice/final/l2_slice.gds"
lib = { slow = "build/l2_slice/views/l2_slice_slow.lib", fast = "build/l2_slice/views/l2_slice_fast.lib", typical = "build/l2_slice/views/l2_slice_typical.lib" }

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
  ["M9", 14.485, 12.0], ["M9", 14.485, 16.0], ["M9", 14.485, 20.0], ["M9", 14.485, 24.0], ["M9", 14.485, 28.0],
  ["M9", 14.485, 52.0], ["M9", 14.485, 56.0], ["M9", 14.485, 60.0], ["M9", 14.485, 64.0], ["M9", 14.485, 68.0],
  ["M9", 14.485, 92.0], ["M9", 14.485, 96.0], ["M9", 14.485, 100.0], ["M9", 14.485, 104.0], ["M9", 14.485, 108.0],
  ["M9", 14.485, 132.0], ["M9", 14.485, 136.0], ["M9", 14.485, 140.0], ["M9", 14.485, 144.0], ["M9", 14.485, 148.0],
  ["M9", 14.485, 172.0], ["M9", 14.485, 176.0], ["M9", 14.485, 180.0], ["M9", 14.485, 184.0], ["M9", 14.485, 188.0],
  ["M9", 14.485, 212.0], ["M9", 14.485, 216.0], ["M9", 14.485, 220.0], ["M9", 14.485, 224.0], ["M9", 14.485, 228.0],
  ["M9", 14.485, 252.0], ["M9", 14.485, 256.0], ["M9", 14.485, 260.0], ["M9", 14.485, 264.0], ["M9", 14.485, 268.0],
  ["M9", 14.485, 292.0], ["M9", 14.485, 296.0], ["M9", 14.485, 300.0], ["M9", 14.485, 304.0], ["M9", 14.485, 308.0],
  ["M9", 14.485, 332.0], ["M9", 14.485, 336.0], ["M9", 14.485, 340.0], ["M9", 14.485, 344.0], ["M9", 14.485, 348.0],
  ["M9", 14.485, 372.0], ["M9", 14.485, 376.0], ["M9", 14.485, 380.0], ["M9", 14.485, 384.0], ["M9", 14.485, 388.0],
  ["M9", 54.485, 12.0], ["M9", 54.485, 16.0], ["M9", 54.485, 20.0], ["M9", 54.485, 24.0], ["M9", 54.485, 28.0],
  ["M9", 54.485, 52.0], ["M9", 54.485, 56.0], ["M9", 54.485, 60.0], ["M9", 54.485, 64.0], ["M9", 54.485, 68.0],
  ["M9", 54.485, 92.0], ["M9", 54.485, 96.0], ["M9", 54.485, 100.0], ["M9", 54.485, 104.0], ["M9", 54.485, 108.0],
  ["M9", 54.485, 132.0], ["M9", 54.485, 136.0], ["M9", 54.485, 140.0], ["M9", 54.485, 144.0], ["M9", 54.485, 148.0],
  ["M9", 54.485, 172.0], ["M9", 54.485, 176.0], ["M9", 54.485, 180.0], ["M9", 54.485, 184.0], ["M9", 54.485, 188.0],
  ["M9", 54.485, 212.0], ["M9", 54.485, 216.0], ["M9", 54.485, 220.0], ["M9", 54.485, 224.0], ["M9", 54.485, 228.0],
  ["M9", 54.485, 252.0], ["M9", 54.485, 256.0], ["M9", 54.485, 260.0], ["M9", 54.485, 264.0], ["M9", 54.485, 268.0],
  ["M9", 54.485, 292.0], ["M9", 54.485, 296.0], ["M9", 54.485, 300.0], ["M9", 54.485, 304.0], ["M9", 54.485, 308.0],
  ["M9", 54.485, 332.0], ["M9", 54.485, 336.0], ["M9", 54.485, 340.0], ["M9", 54.485, 344.0], ["M9", 54.485, 348.0],
  ["M9", 54.485, 372.0], ["M9", 54.485, 376.0], ["M9", 54.485, 380.0], ["M9", 54.485, 384.0], ["M9", 54.485, 388.0],
  ["M9", 94.485, 12.0], ["M9", 94.485, 16.0], ["M9", 94.485, 20.0], ["M9", 94.485, 24.0], ["M9", 94.485, 28.0],
  ["M9", 94.485, 52.0], ["M9", 94.485, 56.0], ["M9", 94.485, 60.0], ["M9", 94.485, 64.0], ["M9", 94.485, 68.0],
  ["M9", 94.485, 92.0], ["M9", 94.485, 96.0], ["M9", 94.485, 100.0], ["M9", 94.485, 104.0], ["M9", 94.485, 108.0],
  ["M9", 94.485, 132.0], ["M9", 94.485, 136.0], ["M9", 94.485, 140.0], ["M9", 94.485, 144.0], ["M9", 94.485, 148.0],
  ["M9", 94.485, 172.0], ["M9", 94.485, 176.0], ["M9", 94.485, 180.0], ["M9", 94.485, 184.0], ["M9", 94.485, 188.0],
  ["M9", 94.485, 212.0], ["M9", 94.485, 216.0], ["M9", 94.485, 220.0], ["M9", 94.485, 224.0], ["M9", 94.485, 228.0],
  ["M9", 94.485, 252.0], ["M9", 94.485, 256.0], ["M9", 94.485, 260.0], ["M9", 94.485, 264.0], ["M9", 94.485, 268.0],
  ["M9", 94.485, 292.0], ["M9", 94.485, 296.0], ["M9", 94.485, 300.0], ["M9", 94.485, 304.0], ["M9", 94.485, 308.0],
  ["M9", 94.485, 332.0], ["M9", 94.485, 336.0], ["M9", 94.485, 340.0], ["M9", 94.485, 344.0], ["M9", 94.485, 348.0],
  ["M9", 94.485, 372.0], ["M9", 94.485, 376.0], ["M9", 94.485, 380.0], ["M9", 94.485, 384.0], ["M9", 94.485, 388.0],
  ["M9", 134.485, 12.0], ["M9", 134.485, 16.0], ["M9", 134.485, 20.0], ["M9", 134.485, 24.0], ["M9", 134.485, 28.0],
  ["M9", 134.485, 52.0], ["M9", 134.485, 56.0], ["M9", 134.485, 60.0], ["M9", 134.485, 64.0], ["M9", 134.485, 68.0],
  ["M9", 134.485, 92.0], ["M9", 134.485, 96.0], ["M9", 134.485, 100.0], ["M9", 134.485, 104.0], ["M9", 134.485, 108.0],
  ["M9", 134.485, 132.0], ["M9", 134.485, 136.0], ["M9", 134.485, 140.0], ["M9", 134.485, 144.0], ["M9", 134.485, 148.0],
  ["M9", 134.485, 172.0], ["M9", 134.485, 176.0], ["M9", 134.485, 180.0], ["M9", 134.485, 184.0], ["M9", 134.485, 188.0],
  ["M9", 134.485, 212.0], ["M9", 134.485, 216.0], ["M9", 134.485, 220.0], ["M9", 134.485, 224.0], ["M9", 134.485, 228.0],
  ["M9", 134.485, 252.0], ["M9", 134.485, 256.0], ["M9", 134.485, 260.0], ["M9", 134.485, 264.0], ["M9", 134.485, 268.0],
  ["M9", 134.485, 292.0], ["M9", 134.485, 296.0], ["M9", 134.485, 300.0], ["M9", 134.485, 304.0], ["M9", 134.485, 308.0],
  ["M9", 134.485, 332.0], ["M9", 134.485, 336.0], ["M9", 134.485, 340.0], ["M9", 134.485, 344.0], ["M9", 134.485, 348.0],
  ["M9", 134.485, 372.0], ["M9", 134.485, 376.0], ["M9", 134.485, 380.0], ["M9", 134.485, 384.0], ["M9", 134.485, 388.0],
  ["M9", 174.485, 12.0], ["M9", 174.485, 16.0], ["M9", 174.485, 20.0], ["M9", 174.485, 24.0], ["M9", 174.485, 28.0],
  ["M9", 174.485, 52.0], ["M9", 174.485, 56.0], ["M9", 174.485, 60.0], ["M9", 174.485, 64.0], ["M9", 174.485, 68.0],
  ["M9", 174.485, 92.0], ["M9", 174.485, 96.0], ["M9", 174.485, 100.0], ["M9", 174.485, 104.0], ["M9", 174.485, 108.0],
  ["M9", 174.485, 132.0], ["M9", 174.485, 136.0], ["M9", 174.485, 140.0], ["M9", 174.485, 144.0], ["M9", 174.485, 148.0],
  ["M9", 174.485, 172.0], ["M9", 174.485, 176.0], ["M9", 174.485, 180.0], ["M9", 174.485, 184.0], ["M9", 174.485, 188.0],
  ["M9", 174.485, 212.0], ["M9", 174.485, 216.0], ["M9", 174.485, 220.0], ["M9", 174.485, 224.0], ["M9", 174.485, 228.0],
  ["M9", 174.485, 252.0], ["M9", 174.485, 256.0], ["M9", 174.485, 260.0], ["M9", 174.485, 264.0], ["M9", 174.485, 268.0],
  ["M9", 174.485, 292.0], ["M9", 174.485, 296.0], ["M9", 174.485, 300.0], ["M9", 174.485, 304.0], ["M9", 174.485, 308.0],
  ["M9", 174.485, 332.0], ["M9", 174.485, 336.0], ["M9", 174.485, 340.0], ["M9", 174.485, 344.0], ["M9", 174.485, 348.0],
  ["M9", 174.485, 372.0], ["M9", 174.485, 376.0], ["M9", 174.485, 380.0], ["M9", 174.485, 384.0], ["M9", 174.485, 388.0],
  ["M9", 214.485, 12.0], ["M9", 214.485, 16.0], ["M9", 214.485, 20.0], ["M9", 214.485, 24.0], ["M9", 214.485, 28.0],
  ["M9", 214.485, 52.0], ["M9", 214.485, 56.0], ["M9", 214.485, 60.0], ["M9", 214.485, 64.0], ["M9", 214.485, 68.0],
  ["M9", 214.485, 92.0], ["M9", 214.485, 96.0], ["M9", 214.485, 100.0], ["M9", 214.485, 104.0], ["M9", 214.485, 108.0],
  ["M9", 214.485, 132.0], ["M9", 214.485, 136.0], ["M9", 214.485, 140.0], ["M9", 214.485, 144.0], ["M9", 214.485, 148.0],
  ["M9", 214.485, 172.0], ["M9", 214.485, 176.0], ["M9", 214.485, 180.0], ["M9", 214.485, 184.0], ["M9", 214.485, 188.0],
  ["M9", 214.485, 212.0], ["M9", 214.485, 216.0], ["M9", 214.485, 220.0], ["M9", 214.485, 224.0], ["M9", 214.485, 228.0],
  ["M9", 214.485, 252.0], ["M9", 214.485, 256.0], ["M9", 214.485, 260.0], ["M9", 214.485, 264.0], ["M9", 214.485, 268.0],
  ["M9", 214.485, 292.0], ["M9", 214.485, 296.0], ["M9", 214.485, 300.0], ["M9", 214.485, 304.0], ["M9", 214.485, 308.0],
  ["M9", 214.485, 332.0], ["M9", 214.485, 336.0], ["M9", 214.485, 340.0], ["M9", 214.485, 344.0], ["M9", 214.485, 348.0],
  ["M9", 214.485, 372.0], ["M9", 214.485, 376.0], ["M9", 214.485, 380.0], ["M9", 214.485, 384.0], ["M9", 214.485, 388.0],
  ["M9", 254.485, 12.0], ["M9", 254.485, 16.0], ["M9", 254.485, 20.0], ["M9", 254.485, 24.0], ["M9", 254.485, 28.0],
  ["M9", 254.485, 52.0], ["M9", 254.485, 56.0], ["M9", 254.485, 60.0], ["M9", 254.485, 64.0], ["M9", 254.485, 68.0],
  ["M9", 254.485, 92.0], ["M9", 254.485, 96.0], ["M9", 254.485, 100.0], ["M9", 254.485, 104.0], ["M9", 254.485, 108.0],
  ["M9", 254.485, 132.0], ["M9", 254.485, 136.0], ["M9", 254.485, 140.0], ["M9", 254.485, 144.0], ["M9", 254.485, 148.0],
  ["M9", 254.485, 172.0], ["M9", 254.485, 176.0], ["M9", 254.485, 180.0], ["M9", 254.485, 184.0], ["M9", 254.485, 188.0],
  ["M9", 254.485, 212.0], ["M9", 254.485, 216.0], ["M9", 254.485, 220.0], ["M9", 254.485, 224.0], ["M9", 254.485, 228.0],
  ["M9", 254.485, 252.0], ["M9", 254.485, 256.0], ["M9", 254.485, 260.0], ["M9", 254.485, 264.0], ["M9", 254.485, 268.0],
  ["M9", 254.485, 292.0], ["M9", 254.485, 296.0], ["M9", 254.485, 300.0], ["M9", 254.485, 304.0], ["M9", 254.485, 308.0],
  ["M9", 254.485, 332.0], ["M9", 254.485, 336.0], ["M9", 254.485, 340.0], ["M9", 254.485, 344.0], ["M9", 254.485, 348.0],
  ["M9", 254.485, 372.0], ["M9", 254.485, 376.0], ["M9", 254.485, 380.0], ["M9", 254.485, 384.0], ["M9", 254.485, 388.0],
  ["M9", 294.485, 12.0], ["M9", 294.485, 16.0], ["M9", 294.485, 20.0], ["M9", 294.485, 24.0], ["M9", 294.485, 28.0],
  ["M9", 294.485, 52.0], ["M9", 294.485, 56.0], ["M9", 294.485, 60.0], ["M9", 294.485, 64.0], ["M9", 294.485, 68.0],
  ["M9", 294.485, 92.0], ["M9", 294.485, 96.0], ["M9", 294.485, 100.0], ["M9", 294.485, 104.0], ["M9", 294.485, 108.0],
  ["M9", 294.485, 132.0], ["M9", 294.485, 136.0], ["M9", 294.485, 140.0], ["M9", 294.485, 144.0], ["M9", 294.485, 148.0],
  ["M9", 294.485, 172.0], ["M9", 294.485, 176.0], ["M9", 294.485, 180.0], ["M9", 294.485, 184.0], ["M9", 294.485, 188.0],
  ["M9", 294.485, 212.0], ["M9", 294.485, 216.0], ["M9", 294.485, 220.0], ["M9", 294.485, 224.0], ["M9", 294.485, 228.0],
  ["M9", 294.485, 252.0], ["M9", 294.485, 256.0], ["M9", 294.485, 260.0], ["M9", 294.485, 264.0], ["M9", 294.485, 268.0],
  ["M9", 294.485, 292.0], ["M9", 294.485, 296.0], ["M9", 294.485, 300.0], ["M9", 294.485, 304.0], ["M9", 294.485, 308.0],
  ["M9", 294.485, 332.0], ["M9", 294.485, 336.0], ["M9", 294.485, 340.0], ["M9", 294.485, 344.0], ["M9", 294.485, 348.0],
  ["M9", 294.485, 372.0], ["M9", 294.485, 376.0], ["M9", 294.485, 380.0], ["M9", 294.485, 384.0], ["M9", 294.485, 388.0],
  ["M9", 334.485, 12.0], ["M9", 334.485, 16.0], ["M9", 334.485, 20.0], ["M9", 334.485, 24.0], ["M9", 334.485, 28.0],
  ["M9", 334.485, 52.0], ["M9", 334.485, 56.0], ["M9", 334.485, 60.0], ["M9", 334.485, 64.0], ["M9", 334.485, 68.0],
  ["M9", 334.485, 92.0], ["M9", 334.485, 96.0], ["M9", 334.485, 100.0], ["M9", 334.485, 104.0], ["M9", 334.485, 108.0],
  ["M9", 334.485, 132.0], ["M9", 334.485, 136.0], ["M9", 334.485, 140.0], ["M9", 334.485, 144.0], ["M9", 334.485, 148.0],
  ["M9", 334.485, 172.0], ["M9", 334.485, 176.0], ["M9", 334.485, 180.0], ["M9", 334.485, 184.0], ["M9", 334.485, 188.0],
  ["M9", 334.485, 212.0], ["M9", 334.485, 216.0], ["M9", 334.485, 220.0], ["M9", 334.485, 224.0], ["M9", 334.485, 228.0],
  ["M9", 334.485, 252.0], ["M9", 334.485, 256.0], ["M9", 334.485, 260.0], ["M9", 334.485, 264.0], ["M9", 334.485, 268.0],
  ["M9", 334.485, 292.0], ["M9", 334.485, 296.0], ["M9", 334.485, 300.0], ["M9", 334.485, 304.0], ["M9", 334.485, 308.0],
  ["M9", 334.485, 332.0], ["M9", 334.485, 336.0], ["M9", 334.485, 340.0], ["M9", 334.485, 344.0], ["M9", 334.485, 348.0],
  ["M9", 334.485, 372.0], ["M9", 334.485, 376.0], ["M9", 334.485, 380.0], ["M9", 334.485, 384.0], ["M9", 334.485, 388.0],
  ["M9", 374.485, 12.0], ["M9", 374.485, 16.0], ["M9", 374.485, 20.0], ["M9", 374.485, 24.0], ["M9", 374.485, 28.0],
  ["M9", 374.485, 52.0], ["M9", 374.485, 56.0], ["M9", 374.485, 60.0], ["M9", 374.485, 64.0], ["M9", 374.485, 68.0],
  ["M9", 374.485, 92.0], ["M9", 374.485, 96.0], ["M9", 374.485, 100.0], ["M9", 374.485, 104.0], ["M9", 374.485, 108.0],
  ["M9", 374.485, 132.0], ["M9", 374.485, 136.0], ["M9", 374.485, 140.0], ["M9", 374.485, 144.0], ["M9", 374.485, 148.0],
  ["M9", 374.485, 172.0], ["M9", 374.485, 176.0], ["M9", 374.485, 180.0], ["M9", 374.485, 184.0], ["M9", 374.485, 188.0],
  ["M9", 374.485, 212.0], ["M9", 374.485, 216.0], ["M9", 374.485, 220.0], ["M9", 374.485, 224.0], ["M9", 374.485, 228.0],
  ["M9", 374.485, 252.0], ["M9", 374.485, 256.0], ["M9", 374.485, 260.0], ["M9", 374.485, 264.0], ["M9", 374.485, 268.0],
  ["M9", 374.485, 292.0], ["M9", 374.485, 296.0], ["M9", 374.485, 300.0], ["M9", 374.485, 304.0], ["M9", 374.485, 308.0],
  ["M9", 374.485, 332.0], ["M9", 374.485, 336.0], ["M9", 374.485, 340.0], ["M9", 374.485, 344.0], ["M9", 374.485, 348.0],
  ["M9", 374.485, 372.0], ["M9", 374.485, 376.0], ["M9", 374.485, 380.0], ["M9", 374.485, 384.0], ["M9", 374.485, 388.0],
  ["M9", 414.485, 12.0], ["M9", 414.485, 16.0], ["M9", 414.485, 20.0], ["M9", 414.485, 24.0], ["M9", 414.485, 28.0],
  ["M9", 414.485, 52.0], ["M9", 414.485, 56.0], ["M9", 414.485, 60.0], ["M9", 414.485, 64.0], ["M9", 414.485, 68.0],
  ["M9", 414.485, 92.0], ["M9", 414.485, 96.0], ["M9", 414.485, 100.0], ["M9", 414.485, 104.0], ["M9", 414.485, 108.0],
  ["M9", 414.485, 132.0], ["M9", 414.485, 136.0], ["M9", 414.485, 140.0], ["M9", 414.485, 144.0], ["M9", 414.485, 148.0],
  ["M9", 414.485, 172.0], ["M9", 414.485, 176.0], ["M9", 414.485, 180.0], ["M9", 414.485, 184.0], ["M9", 414.485, 188.0],
  ["M9", 414.485, 212.0], ["M9", 414.485, 216.0], ["M9", 414.485, 220.0], ["M9", 414.485, 224.0], ["M9", 414.485, 228.0],
  ["M9", 414.485, 252.0], ["M9", 414.485, 256.0], ["M9", 414.485, 260.0], ["M9", 414.485, 264.0], ["M9", 414.485, 268.0],
  ["M9", 414.485, 292.0], ["M9", 414.485, 296.0], ["M9", 414.485, 300.0], ["M9", 414.485, 304.0], ["M9", 414.485, 308.0],
  ["M9", 414.485, 332.0], ["M9", 414.485, 336.0], ["M9", 414.485, 340.0], ["M9", 414.485, 344.0], ["M9", 414.485, 348.0],
  ["M9", 414.485, 372.0], ["M9", 414.485, 376.0], ["M9", 414.485, 380.0], ["M9", 414.485, 384.0], ["M9", 414.485, 388.0],
  ["M9", 454.485, 12.0], ["M9", 454.485, 16.0], ["M9", 454.485, 20.0], ["M9", 454.485, 24.0], ["M9", 454.485, 28.0],
  ["M9", 454.485, 52.0], ["M9", 454.485, 56.0], ["M9", 454.485, 60.0], ["M9", 454.485, 64.0], ["M9", 454.485, 68.0],
  ["M9", 454.485, 92.0], ["M9", 454.485, 96.0], ["M9", 454.485, 100.0], ["M9", 454.485, 104.0], ["M9", 454.485, 108.0],
  ["M9", 454.485, 132.0], ["M9", 454.485, 136.0], ["M9", 454.485, 140.0], ["M9", 454.485, 144.0], ["M9", 454.485, 148.0],
  ["M9", 454.485, 172.0], ["M9", 454.485, 176.0], ["M9", 454.485, 180.0], ["M9", 454.485, 184.0], ["M9", 454.485, 188.0],
  ["M9", 454.485, 212.0], ["M9", 454.485, 216.0], ["M9", 454.485, 220.0], ["M9", 454.485, 224.0], ["M9", 454.485, 228.0],
  ["M9", 454.485, 252.0], ["M9", 454.485, 256.0], ["M9", 454.485, 260.0], ["M9", 454.485, 264.0], ["M9", 454.485, 268.0],
  ["M9", 454.485, 292.0], ["M9", 454.485, 296.0], ["M9", 454.485, 300.0], ["M9", 454.485, 304.0], ["M9", 454.485, 308.0],
  ["M9", 454.485, 332.0], ["M9", 454.485, 336.0], ["M9", 454.485, 340.0], ["M9", 454.485, 344.0], ["M9", 454.485, 348.0],
  ["M9", 454.485, 372.0], ["M9", 454.485, 376.0], ["M9", 454.485, 380.0], ["M9", 454.485, 384.0], ["M9", 454.485, 388.0],
  ["M9", 494.485, 12.0], ["M9", 494.485, 16.0], ["M9", 494.485, 20.0], ["M9", 494.485, 24.0], ["M9", 494.485, 28.0],
  ["M9", 494.485, 52.0], ["M9", 494.485, 56.0], ["M9", 494.485, 60.0], ["M9", 494.485, 64.0], ["M9", 494.485, 68.0],
  ["M9", 494.485, 92.0], ["M9", 494.485, 96.0], ["M9", 494.485, 100.0], ["M9", 494.485, 104.0], ["M9", 494.485, 108.0],
  ["M9", 494.485, 132.0], ["M9", 494.485, 136.0], ["M9", 494.485, 140.0], ["M9", 494.485, 144.0], ["M9", 494.485, 148.0],
  ["M9", 494.485, 172.0], ["M9", 494.485, 176.0], ["M9", 494.485, 180.0], ["M9", 494.485, 184.0], ["M9", 494.485, 188.0],
  ["M9", 494.485, 212.0], ["M9", 494.485, 216.0], ["M9", 494.485, 220.0], ["M9", 494.485, 224.0], ["M9", 494.485, 228.0],
  ["M9", 494.485, 252.0], ["M9", 494.485, 256.0], ["M9", 494.485, 260.0], ["M9", 494.485, 264.0], ["M9", 494.485, 268.0],
  ["M9", 494.485, 292.0], ["M9", 494.485, 296.0], ["M9", 494.485, 300.0], ["M9", 494.485, 304.0], ["M9", 494.485, 308.0],
  ["M9", 494.485, 332.0], ["M9", 494.485, 336.0], ["M9", 494.485, 340.0], ["M9", 494.485, 344.0], ["M9", 494.485, 348.0],
  ["M9", 494.485, 372.0], ["M9", 494.485, 376.0], ["M9", 494.485, 380.0], ["M9", 494.485, 384.0], ["M9", 494.485, 388.0],
  ["M9", 534.485, 12.0], ["M9", 534.485, 16.0], ["M9", 534.485, 20.0], ["M9", 534.485, 24.0], ["M9", 534.485, 28.0],
  ["M9", 534.485, 52.0], ["M9", 534.485, 56.0], ["M9", 534.485, 60.0], ["M9", 534.485, 64.0], ["M9", 534.485, 68.0],
  ["M9", 534.485, 92.0], ["M9", 534.485, 96.0], ["M9", 534.485, 100.0], ["M9", 534.485, 104.0], ["M9", 534.485, 108.0],
  ["M9", 534.485, 132.0], ["M9", 534.485, 136.0], ["M9", 534.485, 140.0], ["M9", 534.485, 144.0], ["M9", 534.485, 148.0],
  ["M9", 534.485, 172.0], ["M9", 534.485, 176.0], ["M9", 534.485, 180.0], ["M9", 534.485, 184.0], ["M9", 534.485, 188.0],
  ["M9", 534.485, 212.0], ["M9", 534.485, 216.0], ["M9", 534.485, 220.0], ["M9", 534.485, 224.0], ["M9", 534.485, 228.0],
  ["M9", 534.485, 252.0], ["M9", 534.485, 256.0], ["M9", 534.485, 260.0], ["M9", 534.485, 264.0], ["M9", 534.485, 268.0],
  ["M9", 534.485, 292.0], ["M9", 534.485, 296.0], ["M9", 534.485, 300.0], ["M9", 534.485, 304.0], ["M9", 534.485, 308.0],
  ["M9", 534.485, 332.0], ["M9", 534.485, 336.0], ["M9", 534.485, 340.0], ["M9", 534.485, 344.0], ["M9", 534.485, 348.0],
  ["M9", 534.485, 372.0], ["M9", 534.485, 376.0], ["M9", 534.485, 380.0], ["M9", 534.485, 384.0], ["M9", 534.485, 388.0],
  ["M9", 574.485, 12.0], ["M9", 574.485, 16.0], ["M9", 574.485, 20.0], ["M9", 574.485, 24.0], ["M9", 574.485, 28.0],
  ["M9", 574.485, 52.0], ["M9", 574.485, 56.0], ["M9", 574.485, 60.0], ["M9", 574.485, 64.0], ["M9", 574.485, 68.0],
  ["M9", 574.485, 92.0], ["M9", 574.485, 96.0], ["M9", 574.485, 100.0], ["M9", 574.485, 104.0], ["M9", 574.485, 108.0],
  ["M9", 574.485, 132.0], ["M9", 574.485, 136.0], ["M9", 574.485, 140.0], ["M9", 574.485, 144.0], ["M9", 574.485, 148.0],
  ["M9", 574.485, 172.0], ["M9", 574.485, 176.0], ["M9", 574.485, 180.0], ["M9", 574.485, 184.0], ["M9", 574.485, 188.0],
  ["M9", 574.485, 212.0], ["M9", 574.485, 216.0], ["M9", 574.485, 220.0], ["M9", 574.485, 224.0], ["M9", 574.485, 228.0],
  ["M9", 574.485, 252.0], ["M9", 574.485, 256.0], ["M9", 574.485, 260.0], ["M9", 574.485, 264.0], ["M9", 574.485, 268.0],
  ["M9", 574.485, 292.0], ["M9", 574.485, 296.0], ["M9", 574.485, 300.0], ["M9", 574.485, 304.0], ["M9", 574.485, 308.0],
  ["M9", 574.485, 332.0], ["M9", 574.485, 336.0], ["M9", 574.485, 340.0], ["M9", 574.485, 344.0], ["M9", 574.485, 348.0],
  ["M9", 574.485, 372.0], ["M9", 574.485, 376.0], ["M9", 574.485, 380.0], ["M9", 574.485, 384.0], ["M9", 574.485, 388.0],
  ["M9", 614.485, 12.0], ["M9", 614.485, 16.0], ["M9", 614.485, 20.0], ["M9", 614.485, 24.0], ["M9", 614.485, 28.0],
  ["M9", 614.485, 52.0], ["M9", 614.485, 56.0], ["M9", 614.485, 60.0], ["M9", 614.485, 64.0], ["M9", 614.485, 68.0],
  ["M9", 614.485, 92.0], ["M9", 614.485, 96.0], ["M9", 614.485, 100.0], ["M9", 614.485, 104.0], ["M9", 614.485, 108.0],
  ["M9", 614.485, 132.0], ["M9", 614.485, 136.0], ["M9", 614.485, 140.0], ["M9", 614.485, 144.0], ["M9", 614.485, 148.0],
  ["M9", 614.485, 172.0], ["M9", 614.485, 176.0], ["M9", 614.485, 180.0], ["M9", 614.485, 184.0], ["M9", 614.485, 188.0],
  ["M9", 614.485, 212.0], ["M9", 614.485, 216.0], ["M9", 614.485, 220.0], ["M9", 614.485, 224.0], ["M9", 614.485, 228.0],
  ["M9", 614.485, 252.0], ["M9", 614.485, 256.0], ["M9", 614.485, 260.0], ["M9", 614.485, 264.0], ["M9", 614.485, 268.0],
  ["M9", 614.485, 292.0], ["M9", 614.485, 296.0], ["M9", 614.485, 300.0], ["M9", 614.485, 304.0], ["M9", 614.485, 308.0],
  ["M9", 614.485, 332.0], ["M9", 614.485, 336.0], ["M9", 614.485, 340.0], ["M9", 614.485, 344.0], ["M9", 614.485, 348.0],
  ["M9", 614.485, 372.0], ["M9", 614.485, 376.0], ["M9", 614.485, 380.0], ["M9", 614.485, 384.0], ["M9", 614.485, 388.0],
  ["M9", 654.485, 12.0], ["M9", 654.485, 16.0], ["M9", 654.485, 20.0], ["M9", 654.485, 24.0], ["M9", 654.485, 28.0],
  ["M9", 654.485, 52.0], ["M9", 654.485, 56.0], ["M9", 654.485, 60.0], ["M9", 654.485, 64.0], ["M9", 654.485, 68.0],
  ["M9", 654.485, 92.0], ["M9", 654.485, 96.0], ["M9", 654.485, 100.0], ["M9", 654.485, 104.0], ["M9", 654.485, 108.0],
  ["M9", 654.485, 132.0], ["M9", 654.485, 136.0], ["M9", 654.485, 140.0], ["M9", 654.485, 144.0], ["M9", 654.485, 148.0],
  ["M9", 654.485, 172.0], ["M9", 654.485, 176.0], ["M9", 654.485, 180.0], ["M9", 654.485, 184.0], ["M9", 654.485, 188.0],
  ["M9", 654.485, 212.0], ["M9", 654.485, 216.0], ["M9", 654.485, 220.0], ["M9", 654.485, 224.0], ["M9", 654.485, 228.0],
  ["M9", 654.485, 252.0], ["M9", 654.485, 256.0], ["M9", 654.485, 260.0], ["M9", 654.485, 264.0], ["M9", 654.485, 268.0],
  ["M9", 654.485, 292.0], ["M9", 654.485, 296.0], ["M9", 654.485, 300.0], ["M9", 654.485, 304.0], ["M9", 654.485, 308.0],
  ["M9", 654.485, 332.0], ["M9", 654.485, 336.0], ["M9", 654.485, 340.0], ["M9", 654.485, 344.0], ["M9", 654.485, 348.0],
  ["M9", 654.485, 372.0], ["M9", 654.485, 376.0], ["M9", 654.485, 380.0], ["M9", 654.485, 384.0], ["M9", 654.485, 388.0],
  ["M9", 694.485, 12.0], ["M9", 694.485, 16.0], ["M9", 694.485, 20.0], ["M9", 694.485, 24.0], ["M9", 694.485, 28.0],
  ["M9", 694.485, 52.0], ["M9", 694.485, 56.0], ["M9", 694.485, 60.0], ["M9", 694.485, 64.0], ["M9", 694.485, 68.0],
  ["M9", 694.485, 92.0], ["M9", 694.485, 96.0], ["M9", 694.485, 100.0], ["M9", 694.485, 104.0], ["M9", 694.485, 108.0],
  ["M9", 694.485, 132.0], ["M9", 694.485, 136.0], ["M9", 694.485, 140.0], ["M9", 694.485, 144.0], ["M9", 694.485, 148.0],
  ["M9", 694.485, 172.0], ["M9", 694.485, 176.0], ["M9", 694.485, 180.0], ["M9", 694.485, 184.0], ["M9", 694.485, 188.0],
  ["M9", 694.485, 212.0], ["M9", 694.485, 216.0], ["M9", 694.485, 220.0], ["M9", 694.485, 224.0], ["M9", 694.485, 228.0],
  ["M9", 694.485, 252.0], ["M9", 694.485, 256.0], ["M9", 694.485, 260.0], ["M9", 694.485, 264.0], ["M9", 694.485, 268.0],
  ["M9", 694.485, 292.0], ["M9", 694.485, 296.0], ["M9", 694.485, 300.0], ["M9", 694.485, 304.0], ["M9", 694.485, 308.0],
  ["M9", 694.485, 332.0], ["M9", 694.485, 336.0], ["M9", 694.485, 340.0], ["M9", 694.485, 344.0], ["M9", 694.485, 348.0],
  ["M9", 694.485, 372.0], ["M9", 694.485, 376.0], ["M9", 694.485, 380.0], ["M9", 694.485, 384.0], ["M9", 694.485, 388.0],
  ["M9", 734.485, 12.0], ["M9", 734.485, 16.0], ["M9", 734.485, 20.0], ["M9", 734.485, 24.0], ["M9", 734.485, 28.0],
  ["M9", 734.485, 52.0], ["M9", 734.485, 56.0], ["M9", 734.485, 60.0], ["M9", 734.485, 64.0], ["M9", 734.485, 68.0],
  ["M9", 734.485, 92.0], ["M9", 734.485, 96.0], ["M9", 734.485, 100.0], ["M9", 734.485, 104.0], ["M9", 734.485, 108.0],
  ["M9", 734.485, 132.0], ["M9", 734.485, 136.0], ["M9", 734.485, 140.0], ["M9", 734.485, 144.0], ["M9", 734.485, 148.0],
  ["M9", 734.485, 172.0], ["M9", 734.485, 176.0], ["M9", 734.485, 180.0], ["M9", 734.485, 184.0], ["M9", 734.485, 188.0],
  ["M9", 734.485, 212.0], ["M9", 734.485, 216.0], ["M9", 734.485, 220.0], ["M9", 734.485, 224.0], ["M9", 734.485, 228.0],
  ["M9", 734.485, 252.0], ["M9", 734.485, 256.0], ["M9", 734.485, 260.0], ["M9", 734.485, 264.0], ["M9", 734.485, 268.0],
  ["M9", 734.485, 292.0], ["M9", 734.485, 296.0], ["M9", 734.485, 300.0], ["M9", 734.485, 304.0], ["M9", 734.485, 308.0],
  ["M9", 734.485, 332.0], ["M9", 734.485, 336.0], ["M9", 734.485, 340.0], ["M9", 734.485, 344.0], ["M9", 734.485, 348.0],
  ["M9", 734.485, 372.0], ["M9", 734.485, 376.0], ["M9", 734.485, 380.0], ["M9", 734.485, 384.0], ["M9", 734.485, 388.0],
  ["M9", 774.485, 12.0], ["M9", 774.485, 16.0], ["M9", 774.485, 20.0], ["M9", 774.485, 24.0], ["M9", 774.485, 28.0],
  ["M9", 774.485, 52.0], ["M9", 774.485, 56.0], ["M9", 774.485, 60.0], ["M9", 774.485, 64.0], ["M9", 774.485, 68.0],
  ["M9", 774.485, 92.0], ["M9", 774.485, 96.0], ["M9", 774.485, 100.0], ["M9", 774.485, 104.0], ["M9", 774.485, 108.0],
  ["M9", 774.485, 132.0], ["M9", 774.485, 136.0], ["M9", 774.485, 140.0], ["M9", 774.485, 144.0], ["M9", 774.485, 148.0],
  ["M9", 774.485, 172.0], ["M9", 774.485, 176.0], ["M9", 774.485, 180.0], ["M9", 774.485, 184.0], ["M9", 774.485, 188.0],
  ["M9", 774.485, 212.0], ["M9", 774.485, 216.0], ["M9", 774.485, 220.0], ["M9", 774.485, 224.0], ["M9", 774.485, 228.0],
  ["M9", 774.485, 252.0], ["M9", 774.485, 256.0], ["M9", 774.485, 260.0], ["M9", 774.485, 264.0], ["M9", 774.485, 268.0],
  ["M9", 774.485, 292.0], ["M9", 774.485, 296.0], ["M9", 774.485, 300.0], ["M9", 774.485, 304.0], ["M9", 774.485, 308.0],
  ["M9", 774.485, 332.0], ["M9", 774.485, 336.0], ["M9", 774.485, 340.0], ["M9", 774.485, 344.0], ["M9", 774.485, 348.0],
  ["M9", 774.485, 372.0], ["M9", 774.485, 376.0], ["M9", 774.485, 380.0], ["M9", 774.485, 384.0], ["M9", 774.485, 388.0],
]
sources.VSS = [
  ["M9", 16.985, 32.0], ["M9", 16.985, 36.0], ["M9", 16.985, 40.0], ["M9", 16.985, 44.0], ["M9", 16.985, 48.0],
  ["M9", 16.985, 72.0], ["M9", 16.985, 76.0], ["M9", 16.985, 80.0], ["M9", 16.985, 84.0], ["M9", 16.985, 88.0],
  ["M9", 16.985, 112.0], ["M9", 16.985, 116.0], ["M9", 16.985, 120.0], ["M9", 16.985, 124.0], ["M9", 16.985, 128.0],
  ["M9", 16.985, 152.0], ["M9", 16.985, 156.0], ["M9", 16.985, 160.0], ["M9", 16.985, 164.0], ["M9", 16.985, 168.0],
  ["M9", 16.985, 192.0], ["M9", 16.985, 196.0], ["M9", 16.985, 200.0], ["M9", 16.985, 204.0], ["M9", 16.985, 208.0],
  ["M9", 16.985, 232.0], ["M9", 16.985, 236.0], ["M9", 16.985, 240.0], ["M9", 16.985, 244.0], ["M9", 16.985, 248.0],
  ["M9", 16.985, 272.0], ["M9", 16.985, 276.0], ["M9", 16.985, 280.0], ["M9", 16.985, 284.0], ["M9", 16.985, 288.0],
  ["M9", 16.985, 312.0], ["M9", 16.985, 316.0], ["M9", 16.985, 320.0], ["M9", 16.985, 324.0], ["M9", 16.985, 328.0],
  ["M9", 16.985, 352.0], ["M9", 16.985, 356.0], ["M9", 16.985, 360.0], ["M9", 16.985, 364.0], ["M9", 16.985, 368.0],
  ["M9", 56.985, 32.0], ["M9", 56.985, 36.0], ["M9", 56.985, 40.0], ["M9", 56.985, 44.0], ["M9", 56.985, 48.0],
  ["M9", 56.985, 72.0], ["M9", 56.985, 76.0], ["M9", 56.985, 80.0], ["M9", 56.985, 84.0], ["M9", 56.985, 88.0],
  ["M9", 56.985, 112.0], ["M9", 56.985, 116.0], ["M9", 56.985, 120.0], ["M9", 56.985, 124.0], ["M9", 56.985, 128.0],
  ["M9", 56.985, 152.0], ["M9", 56.985, 156.0], ["M9", 56.985, 160.0], ["M9", 56.985, 164.0], ["M9", 56.985, 168.0],
  ["M9", 56.985, 192.0], ["M9", 56.985, 196.0], ["M9", 56.985, 200.0], ["M9", 56.985, 204.0], ["M9", 56.985, 208.0],
  ["M9", 56.985, 232.0], ["M9", 56.985, 236.0], ["M9", 56.985, 240.0], ["M9", 56.985, 244.0], ["M9", 56.985, 248.0],
  ["M9", 56.985, 272.0], ["M9", 56.985, 276.0], ["M9", 56.985, 280.0], ["M9", 56.985, 284.0], ["M9", 56.985, 288.0],
  ["M9", 56.985, 312.0], ["M9", 56.985, 316.0], ["M9", 56.985, 320.0], ["M9", 56.985, 324.0], ["M9", 56.985, 328.0],
  ["M9", 56.985, 352.0], ["M9", 56.985, 356.0], ["M9", 56.985, 360.0], ["M9", 56.985, 364.0], ["M9", 56.985, 368.0],
  ["M9", 96.985, 32.0], ["M9", 96.985, 36.0], ["M9", 96.985, 40.0], ["M9", 96.985, 44.0], ["M9", 96.985, 48.0],
  ["M9", 96.985, 72.0], ["M9", 96.985, 76.0], ["M9", 96.985, 80.0], ["M9", 96.985, 84.0], ["M9", 96.985, 88.0],
  ["M9", 96.985, 112.0], ["M9", 96.985, 116.0], ["M9", 96.985, 120.0], ["M9", 96.985, 124.0], ["M9", 96.985, 128.0],
  ["M9", 96.985, 152.0], ["M9", 96.985, 156.0], ["M9", 96.985, 160.0], ["M9", 96.985, 164.0], ["M9", 96.985, 168.0],
  ["M9", 96.985, 192.0], ["M9", 96.985, 196.0], ["M9", 96.985, 200.0], ["M9", 96.985, 204.0], ["M9", 96.985, 208.0],
  ["M9", 96.985, 232.0], ["M9", 96.985, 236.0], ["M9", 96.985, 240.0], ["M9", 96.985, 244.0], ["M9", 96.985, 248.0],
  ["M9", 96.985, 272.0], ["M9", 96.985, 276.0], ["M9", 96.985, 280.0], ["M9", 96.985, 284.0], ["M9", 96.985, 288.0],
  ["M9", 96.985, 312.0], ["M9", 96.985, 316.0], ["M9", 96.985, 320.0], ["M9", 96.985, 324.0], ["M9", 96.985, 328.0],
  ["M9", 96.985, 352.0], ["M9", 96.985, 356.0], ["M9", 96.985, 360.0], ["M9", 96.985, 364.0], ["M9", 96.985, 368.0],
  ["M9", 136.985, 32.0], ["M9", 136.985, 36.0], ["M9", 136.985, 40.0], ["M9", 136.985, 44.0], ["M9", 136.985, 48.0],
  ["M9", 136.985, 72.0], ["M9", 136.985, 76.0], ["M9", 136.985, 80.0], ["M9", 136.985, 84.0], ["M9", 136.985, 88.0],
  ["M9", 136.985, 112.0], ["M9", 136.985, 116.0], ["M9", 136.985, 120.0], ["M9", 136.985, 124.0], ["M9", 136.985, 128.0],
  ["M9", 136.985, 152.0], ["M9", 136.985, 156.0], ["M9", 136.985, 160.0], ["M9", 136.985, 164.0], ["M9", 136.985, 168.0],
  ["M9", 136.985, 192.0], ["M9", 136.985, 196.0], ["M9", 136.985, 200.0], ["M9", 136.985, 204.0], ["M9", 136.985, 208.0],
  ["M9", 136.985, 232.0], ["M9", 136.985, 236.0], ["M9", 136.985, 240.0], ["M9", 136.985, 244.0], ["M9", 136.985, 248.0],
  ["M9", 136.985, 272.0], ["M9", 136.985, 276.0], ["M9", 136.985, 280.0], ["M9", 136.985, 284.0], ["M9", 136.985, 288.0],
  ["M9", 136.985, 312.0], ["M9", 136.985, 316.0], ["M9", 136.985, 320.0], ["M9", 136.985, 324.0], ["M9", 136.985, 328.0],
  ["M9", 136.985, 352.0], ["M9", 136.985, 356.0], ["M9", 136.985, 360.0], ["M9", 136.985, 364.0], ["M9", 136.985, 368.0],
  ["M9", 176.985, 32.0], ["M9", 176.985, 36.0], ["M9", 176.985, 40.0], ["M9", 176.985, 44.0], ["M9", 176.985, 48.0],
  ["M9", 176.985, 72.0], ["M9", 176.985, 76.0], ["M9", 176.985, 80.0], ["M9", 176.985, 84.0], ["M9", 176.985, 88.0],
  ["M9", 176.985, 112.0], ["M9", 176.985, 116.0], ["M9", 176.985, 120.0], ["M9", 176.985, 124.0], ["M9", 176.985, 128.0],
  ["M9", 176.985, 152.0], ["M9", 176.985, 156.0], ["M9", 176.985, 160.0], ["M9", 176.985, 164.0], ["M9", 176.985, 168.0],
  ["M9", 176.985, 192.0], ["M9", 176.985, 196.0], ["M9", 176.985, 200.0], ["M9", 176.985, 204.0], ["M9", 176.985, 208.0],
  ["M9", 176.985, 232.0], ["M9", 176.985, 236.0], ["M9", 176.985, 240.0], ["M9", 176.985, 244.0], ["M9", 176.985, 248.0],
  ["M9", 176.985, 272.0], ["M9", 176.985, 276.0], ["M9", 176.985, 280.0], ["M9", 176.985, 284.0], ["M9", 176.985, 288.0],
  ["M9", 176.985, 312.0], ["M9", 176.985, 316.0], ["M9", 176.985, 320.0], ["M9", 176.985, 324.0], ["M9", 176.985, 328.0],
  ["M9", 176.985, 352.0], ["M9", 176.985, 356.0], ["M9", 176.985, 360.0], ["M9", 176.985, 364.0], ["M9", 176.985, 368.0],
  ["M9", 216.985, 32.0], ["M9", 216.985, 36.0], ["M9", 216.985, 40.0], ["M9", 216.985, 44.0], ["M9", 216.985, 48.0],
  ["M9", 216.985, 72.0], ["M9", 216.985, 76.0], ["M9", 216.985, 80.0], ["M9", 216.985, 84.0], ["M9", 216.985, 88.0],
  ["M9", 216.985, 112.0], ["M9", 216.985, 116.0], ["M9", 216.985, 120.0], ["M9", 216.985, 124.0], ["M9", 216.985, 128.0],
  ["M9", 216.985, 152.0], ["M9", 216.985, 156.0], ["M9", 216.985, 160.0], ["M9", 216.985, 164.0], ["M9", 216.985, 168.0],
  ["M9", 216.985, 192.0], ["M9", 216.985, 196.0], ["M9", 216.985, 200.0], ["M9", 216.985, 204.0], ["M9", 216.985, 208.0],
  ["M9", 216.985, 232.0], ["M9", 216.985, 236.0], ["M9", 216.985, 240.0], ["M9", 216.985, 244.0], ["M9", 216.985, 248.0],
  ["M9", 216.985, 272.0], ["M9", 216.985, 276.0], ["M9", 216.985, 280.0], ["M9", 216.985, 284.0], ["M9", 216.985, 288.0],
  ["M9", 216.985, 312.0], ["M9", 216.985, 316.0], ["M9", 216.985, 320.0], ["M9", 216.985, 324.0], ["M9", 216.985, 328.0],
  ["M9", 216.985, 352.0], ["M9", 216.985, 356.0], ["M9", 216.985, 360.0], ["M9", 216.985, 364.0], ["M9", 216.985, 368.0],
  ["M9", 256.985, 32.0], ["M9", 256.985, 36.0], ["M9", 256.985, 40.0], ["M9", 256.985, 44.0], ["M9", 256.985, 48.0],
  ["M9", 256.985, 72.0], ["M9", 256.985, 76.0], ["M9", 256.985, 80.0], ["M9", 256.985, 84.0], ["M9", 256.985, 88.0],
  ["M9", 256.985, 112.0], ["M9", 256.985, 116.0], ["M9", 256.985, 120.0], ["M9", 256.985, 124.0], ["M9", 256.985, 128.0],
  ["M9", 256.985, 152.0], ["M9", 256.985, 156.0], ["M9", 256.985, 160.0], ["M9", 256.985, 164.0], ["M9", 256.985, 168.0],
  ["M9", 256.985, 192.0], ["M9", 256.985, 196.0], ["M9", 256.985, 200.0], ["M9", 256.985, 204.0], ["M9", 256.985, 208.0],
  ["M9", 256.985, 232.0], ["M9", 256.985, 236.0], ["M9", 256.985, 240.0], ["M9", 256.985, 244.0], ["M9", 256.985, 248.0],
  ["M9", 256.985, 272.0], ["M9", 256.985, 276.0], ["M9", 256.985, 280.0], ["M9", 256.985, 284.0], ["M9", 256.985, 288.0],
  ["M9", 256.985, 312.0], ["M9", 256.985, 316.0], ["M9", 256.985, 320.0], ["M9", 256.985, 324.0], ["M9", 256.985, 328.0],
  ["M9", 256.985, 352.0], ["M9", 256.985, 356.0], ["M9", 256.985, 360.0], ["M9", 256.985, 364.0], ["M9", 256.985, 368.0],
  ["M9", 296.985, 32.0], ["M9", 296.985, 36.0], ["M9", 296.985, 40.0], ["M9", 296.985, 44.0], ["M9", 296.985, 48.0],
  ["M9", 296.985, 72.0], ["M9", 296.985, 76.0], ["M9", 296.985, 80.0], ["M9", 296.985, 84.0], ["M9", 296.985, 88.0],
  ["M9", 296.985, 112.0], ["M9", 296.985, 116.0], ["M9", 296.985, 120.0], ["M9", 296.985, 124.0], ["M9", 296.985, 128.0],
  ["M9", 296.985, 152.0], ["M9", 296.985, 156.0], ["M9", 296.985, 160.0], ["M9", 296.985, 164.0], ["M9", 296.985, 168.0],
  ["M9", 296.985, 192.0], ["M9", 296.985, 196.0], ["M9", 296.985, 200.0], ["M9", 296.985, 204.0], ["M9", 296.985, 208.0],
  ["M9", 296.985, 232.0], ["M9", 296.985, 236.0], ["M9", 296.985, 240.0], ["M9", 296.985, 244.0], ["M9", 296.985, 248.0],
  ["M9", 296.985, 272.0], ["M9", 296.985, 276.0], ["M9", 296.985, 280.0], ["M9", 296.985, 284.0], ["M9", 296.985, 288.0],
  ["M9", 296.985, 312.0], ["M9", 296.985, 316.0], ["M9", 296.985, 320.0], ["M9", 296.985, 324.0], ["M9", 296.985, 328.0],
  ["M9", 296.985, 352.0], ["M9", 296.985, 356.0], ["M9", 296.985, 360.0], ["M9", 296.985, 364.0], ["M9", 296.985, 368.0],
  ["M9", 336.985, 32.0], ["M9", 336.985, 36.0], ["M9", 336.985, 40.0], ["M9", 336.985, 44.0], ["M9", 336.985, 48.0],
  ["M9", 336.985, 72.0], ["M9", 336.985, 76.0], ["M9", 336.985, 80.0], ["M9", 336.985, 84.0], ["M9", 336.985, 88.0],
  ["M9", 336.985, 112.0], ["M9", 336.985, 116.0], ["M9", 336.985, 120.0], ["M9", 336.985, 124.0], ["M9", 336.985, 128.0],
  ["M9", 336.985, 152.0], ["M9", 336.985, 156.0], ["M9", 336.985, 160.0], ["M9", 336.985, 164.0], ["M9", 336.985, 168.0],
  ["M9", 336.985, 192.0], ["M9", 336.985, 196.0], ["M9", 336.985, 200.0], ["M9", 336.985, 204.0], ["M9", 336.985, 208.0],
  ["M9", 336.985, 232.0], ["M9", 336.985, 236.0], ["M9", 336.985, 240.0], ["M9", 336.985, 244.0], ["M9", 336.985, 248.0],
  ["M9", 336.985, 272.0], ["M9", 336.985, 276.0], ["M9", 336.985, 280.0], ["M9", 336.985, 284.0], ["M9", 336.985, 288.0],
  ["M9", 336.985, 312.0], ["M9", 336.985, 316.0], ["M9", 336.985, 320.0], ["M9", 336.985, 324.0], ["M9", 336.985, 328.0],
  ["M9", 336.985, 352.0], ["M9", 336.985, 356.0], ["M9", 336.985, 360.0], ["M9", 336.985, 364.0], ["M9", 336.985, 368.0],
  ["M9", 376.985, 32.0], ["M9", 376.985, 36.0], ["M9", 376.985, 40.0], ["M9", 376.985, 44.0], ["M9", 376.985, 48.0],
  ["M9", 376.985, 72.0], ["M9", 376.985, 76.0], ["M9", 376.985, 80.0], ["M9", 376.985, 84.0], ["M9", 376.985, 88.0],
  ["M9", 376.985, 112.0], ["M9", 376.985, 116.0], ["M9", 376.985, 120.0], ["M9", 376.985, 124.0], ["M9", 376.985, 128.0],
  ["M9", 376.985, 152.0], ["M9", 376.985, 156.0], ["M9", 376.985, 160.0], ["M9", 376.985, 164.0], ["M9", 376.985, 168.0],
  ["M9", 376.985, 192.0], ["M9", 376.985, 196.0], ["M9", 376.985, 200.0], ["M9", 376.985, 204.0], ["M9", 376.985, 208.0],
  ["M9", 376.985, 232.0], ["M9", 376.985, 236.0], ["M9", 376.985, 240.0], ["M9", 376.985, 244.0], ["M9", 376.985, 248.0],
  ["M9", 376.985, 272.0], ["M9", 376.985, 276.0], ["M9", 376.985, 280.0], ["M9", 376.985, 284.0], ["M9", 376.985, 288.0],
  ["M9", 376.985, 312.0], ["M9", 376.985, 316.0], ["M9", 376.985, 320.0], ["M9", 376.985, 324.0], ["M9", 376.985, 328.0],
  ["M9", 376.985, 352.0], ["M9", 376.985, 356.0], ["M9", 376.985, 360.0], ["M9", 376.985, 364.0], ["M9", 376.985, 368.0],
  ["M9", 416.985, 32.0], ["M9", 416.985, 36.0], ["M9", 416.985, 40.0], ["M9", 416.985, 44.0], ["M9", 416.985, 48.0],
  ["M9", 416.985, 72.0], ["M9", 416.985, 76.0], ["M9", 416.985, 80.0], ["M9", 416.985, 84.0], ["M9", 416.985, 88.0],
  ["M9", 416.985, 112.0], ["M9", 416.985, 116.0], ["M9", 416.985, 120.0], ["M9", 416.985, 124.0], ["M9", 416.985, 128.0],
  ["M9", 416.985, 152.0], ["M9", 416.985, 156.0], ["M9", 416.985, 160.0], ["M9", 416.985, 164.0], ["M9", 416.985, 168.0],
  ["M9", 416.985, 192.0], ["M9", 416.985, 196.0], ["M9", 416.985, 200.0], ["M9", 416.985, 204.0], ["M9", 416.985, 208.0],
  ["M9", 416.985, 232.0], ["M9", 416.985, 236.0], ["M9", 416.985, 240.0], ["M9", 416.985, 244.0], ["M9", 416.985, 248.0],
  ["M9", 416.985, 272.0], ["M9", 416.985, 276.0], ["M9", 416.985, 280.0], ["M9", 416.985, 284.0], ["M9", 416.985, 288.0],
  ["M9", 416.985, 312.0], ["M9", 416.985, 316.0], ["M9", 416.985, 320.0], ["M9", 416.985, 324.0], ["M9", 416.985, 328.0],
  ["M9", 416.985, 352.0], ["M9", 416.985, 356.0], ["M9", 416.985, 360.0], ["M9", 416.985, 364.0], ["M9", 416.985, 368.0],
  ["M9", 456.985, 32.0], ["M9", 456.985, 36.0], ["M9", 456.985, 40.0], ["M9", 456.985, 44.0], ["M9", 456.985, 48.0],
  ["M9", 456.985, 72.0], ["M9", 456.985, 76.0], ["M9", 456.985, 80.0], ["M9", 456.985, 84.0], ["M9", 456.985, 88.0],
  ["M9", 456.985, 112.0], ["M9", 456.985, 116.0], ["M9", 456.985, 120.0], ["M9", 456.985, 124.0], ["M9", 456.985, 128.0],
  ["M9", 456.985, 152.0], ["M9", 456.985, 156.0], ["M9", 456.985, 160.0], ["M9", 456.985, 164.0], ["M9", 456.985, 168.0],
  ["M9", 456.985, 192.0], ["M9", 456.985, 196.0], ["M9", 456.985, 200.0], ["M9", 456.985, 204.0], ["M9", 456.985, 208.0],
  ["M9", 456.985, 232.0], ["M9", 456.985, 236.0], ["M9", 456.985, 240.0], ["M9", 456.985, 244.0], ["M9", 456.985, 248.0],
  ["M9", 456.985, 272.0], ["M9", 456.985, 276.0], ["M9", 456.985, 280.0], ["M9", 456.985, 284.0], ["M9", 456.985, 288.0],
  ["M9", 456.985, 312.0], ["M9", 456.985, 316.0], ["M9", 456.985, 320.0], ["M9", 456.985, 324.0], ["M9", 456.985, 328.0],
  ["M9", 456.985, 352.0], ["M9", 456.985, 356.0], ["M9", 456.985, 360.0], ["M9", 456.985, 364.0], ["M9", 456.985, 368.0],
  ["M9", 496.985, 32.0], ["M9", 496.985, 36.0], ["M9", 496.985, 40.0], ["M9", 496.985, 44.0], ["M9", 496.985, 48.0],
  ["M9", 496.985, 72.0], ["M9", 496.985, 76.0], ["M9", 496.985, 80.0], ["M9", 496.985, 84.0], ["M9", 496.985, 88.0],
  ["M9", 496.985, 112.0], ["M9", 496.985, 116.0], ["M9", 496.985, 120.0], ["M9", 496.985, 124.0], ["M9", 496.985, 128.0],
  ["M9", 496.985, 152.0], ["M9", 496.985, 156.0], ["M9", 496.985, 160.0], ["M9", 496.985, 164.0], ["M9", 496.985, 168.0],
  ["M9", 496.985, 192.0], ["M9", 496.985, 196.0], ["M9", 496.985, 200.0], ["M9", 496.985, 204.0], ["M9", 496.985, 208.0],
  ["M9", 496.985, 232.0], ["M9", 496.985, 236.0], ["M9", 496.985, 240.0], ["M9", 496.985, 244.0], ["M9", 496.985, 248.0],
  ["M9", 496.985, 272.0], ["M9", 496.985, 276.0], ["M9", 496.985, 280.0], ["M9", 496.985, 284.0], ["M9", 496.985, 288.0],
  ["M9", 496.985, 312.0], ["M9", 496.985, 316.0], ["M9", 496.985, 320.0], ["M9", 496.985, 324.0], ["M9", 496.985, 328.0],
  ["M9", 496.985, 352.0], ["M9", 496.985, 356.0], ["M9", 496.985, 360.0], ["M9", 496.985, 364.0], ["M9", 496.985, 368.0],
  ["M9", 536.985, 32.0], ["M9", 536.985, 36.0], ["M9", 536.985, 40.0], ["M9", 536.985, 44.0], ["M9", 536.985, 48.0],
  ["M9", 536.985, 72.0], ["M9", 536.985, 76.0], ["M9", 536.985, 80.0], ["M9", 536.985, 84.0], ["M9", 536.985, 88.0],
  ["M9", 536.985, 112.0], ["M9", 536.985, 116.0], ["M9", 536.985, 120.0], ["M9", 536.985, 124.0], ["M9", 536.985, 128.0],
  ["M9", 536.985, 152.0], ["M9", 536.985, 156.0], ["M9", 536.985, 160.0], ["M9", 536.985, 164.0], ["M9", 536.985, 168.0],
  ["M9", 536.985, 192.0], ["M9", 536.985, 196.0], ["M9", 536.985, 200.0], ["M9", 536.985, 204.0], ["M9", 536.985, 208.0],
  ["M9", 536.985, 232.0], ["M9", 536.985, 236.0], ["M9", 536.985, 240.0], ["M9", 536.985, 244.0], ["M9", 536.985, 248.0],
  ["M9", 536.985, 272.0], ["M9", 536.985, 276.0], ["M9", 536.985, 280.0], ["M9", 536.985, 284.0], ["M9", 536.985, 288.0],
  ["M9", 536.985, 312.0], ["M9", 536.985, 316.0], ["M9", 536.985, 320.0], ["M9", 536.985, 324.0], ["M9", 536.985, 328.0],
  ["M9", 536.985, 352.0], ["M9", 536.985, 356.0], ["M9", 536.985, 360.0], ["M9", 536.985, 364.0], ["M9", 536.985, 368.0],
  ["M9", 576.985, 32.0], ["M9", 576.985, 36.0], ["M9", 576.985, 40.0], ["M9", 576.985, 44.0], ["M9", 576.985, 48.0],
  ["M9", 576.985, 72.0], ["M9", 576.985, 76.0], ["M9", 576.985, 80.0], ["M9", 576.985, 84.0], ["M9", 576.985, 88.0],
  ["M9", 576.985, 112.0], ["M9", 576.985, 116.0], ["M9", 576.985, 120.0], ["M9", 576.985, 124.0], ["M9", 576.985, 128.0],
  ["M9", 576.985, 152.0], ["M9", 576.985, 156.0], ["M9", 576.985, 160.0], ["M9", 576.985, 164.0], ["M9", 576.985, 168.0],
  ["M9", 576.985, 192.0], ["M9", 576.985, 196.0], ["M9", 576.985, 200.0], ["M9", 576.985, 204.0], ["M9", 576.985, 208.0],
  ["M9", 576.985, 232.0], ["M9", 576.985, 236.0], ["M9", 576.985, 240.0], ["M9", 576.985, 244.0], ["M9", 576.985, 248.0],
  ["M9", 576.985, 272.0], ["M9", 576.985, 276.0], ["M9", 576.985, 280.0], ["M9", 576.985, 284.0], ["M9", 576.985, 288.0],
  ["M9", 576.985, 312.0], ["M9", 576.985, 316.0], ["M9", 576.985, 320.0], ["M9", 576.985, 324.0], ["M9", 576.985, 328.0],
  ["M9", 576.985, 352.0], ["M9", 576.985, 356.0], ["M9", 576.985, 360.0], ["M9", 576.985, 364.0], ["M9", 576.985, 368.0],
  ["M9", 616.985, 32.0], ["M9", 616.985, 36.0], ["M9", 616.985, 40.0], ["M9", 616.985, 44.0], ["M9", 616.985, 48.0],
  ["M9", 616.985, 72.0], ["M9", 616.985, 76.0], ["M9", 616.985, 80.0], ["M9", 616.985, 84.0], ["M9", 616.985, 88.0],
  ["M9", 616.985, 112.0], ["M9", 616.985, 116.0], ["M9", 616.985, 120.0], ["M9", 616.985, 124.0], ["M9", 616.985, 128.0],
  ["M9", 616.985, 152.0], ["M9", 616.985, 156.0], ["M9", 616.985, 160.0], ["M9", 616.985, 164.0], ["M9", 616.985, 168.0],
  ["M9", 616.985, 192.0], ["M9", 616.985, 196.0], ["M9", 616.985, 200.0], ["M9", 616.985, 204.0], ["M9", 616.985, 208.0],
  ["M9", 616.985, 232.0], ["M9", 616.985, 236.0], ["M9", 616.985, 240.0], ["M9", 616.985, 244.0], ["M9", 616.985, 248.0],
  ["M9", 616.985, 272.0], ["M9", 616.985, 276.0], ["M9", 616.985, 280.0], ["M9", 616.985, 284.0], ["M9", 616.985, 288.0],
  ["M9", 616.985, 312.0], ["M9", 616.985, 316.0], ["M9", 616.985, 320.0], ["M9", 616.985, 324.0], ["M9", 616.985, 328.0],
  ["M9", 616.985, 352.0], ["M9", 616.985, 356.0], ["M9", 616.985, 360.0], ["M9", 616.985, 364.0], ["M9", 616.985, 368.0],
  ["M9", 656.985, 32.0], ["M9", 656.985, 36.0], ["M9", 656.985, 40.0], ["M9", 656.985, 44.0], ["M9", 656.985, 48.0],
  ["M9", 656.985, 72.0], ["M9", 656.985, 76.0], ["M9", 656.985, 80.0], ["M9", 656.985, 84.0], ["M9", 656.985, 88.0],
  ["M9", 656.985, 112.0], ["M9", 656.985, 116.0], ["M9", 656.985, 120.0], ["M9", 656.985, 124.0], ["M9", 656.985, 128.0],
  ["M9", 656.985, 152.0], ["M9", 656.985, 156.0], ["M9", 656.985, 160.0], ["M9", 656.985, 164.0], ["M9", 656.985, 168.0],
  ["M9", 656.985, 192.0], ["M9", 656.985, 196.0], ["M9", 656.985, 200.0], ["M9", 656.985, 204.0], ["M9", 656.985, 208.0],
  ["M9", 656.985, 232.0], ["M9", 656.985, 236.0], ["M9", 656.985, 240.0], ["M9", 656.985, 244.0], ["M9", 656.985, 248.0],
  ["M9", 656.985, 272.0], ["M9", 656.985, 276.0], ["M9", 656.985, 280.0], ["M9", 656.985, 284.0], ["M9", 656.985, 288.0],
  ["M9", 656.985, 312.0], ["M9", 656.985, 316.0], ["M9", 656.985, 320.0], ["M9", 656.985, 324.0], ["M9", 656.985, 328.0],
  ["M9", 656.985, 352.0], ["M9", 656.985, 356.0], ["M9", 656.985, 360.0], ["M9", 656.985, 364.0], ["M9", 656.985, 368.0],
  ["M9", 696.985, 32.0], ["M9", 696.985, 36.0], ["M9", 696.985, 40.0], ["M9", 696.985, 44.0], ["M9", 696.985, 48.0],
  ["M9", 696.985, 72.0], ["M9", 696.985, 76.0], ["M9", 696.985, 80.0], ["M9", 696.985, 84.0], ["M9", 696.985, 88.0],
  ["M9", 696.985, 112.0], ["M9", 696.985, 116.0], ["M9", 696.985, 120.0], ["M9", 696.985, 124.0], ["M9", 696.985, 128.0],
  ["M9", 696.985, 152.0], ["M9", 696.985, 156.0], ["M9", 696.985, 160.0], ["M9", 696.985, 164.0], ["M9", 696.985, 168.0],
  ["M9", 696.985, 192.0], ["M9", 696.985, 196.0], ["M9", 696.985, 200.0], ["M9", 696.985, 204.0], ["M9", 696.985, 208.0],
  ["M9", 696.985, 232.0], ["M9", 696.985, 236.0], ["M9", 696.985, 240.0], ["M9", 696.985, 244.0], ["M9", 696.985, 248.0],
  ["M9", 696.985, 272.0], ["M9", 696.985, 276.0], ["M9", 696.985, 280.0], ["M9", 696.985, 284.0], ["M9", 696.985, 288.0],
  ["M9", 696.985, 312.0], ["M9", 696.985, 316.0], ["M9", 696.985, 320.0], ["M9", 696.985, 324.0], ["M9", 696.985, 328.0],
  ["M9", 696.985, 352.0], ["M9", 696.985, 356.0], ["M9", 696.985, 360.0], ["M9", 696.985, 364.0], ["M9", 696.985, 368.0],
  ["M9", 736.985, 32.0], ["M9", 736.985, 36.0], ["M9", 736.985, 40.0], ["M9", 736.985, 44.0], ["M9", 736.985, 48.0],
  ["M9", 736.985, 72.0], ["M9", 736.985, 76.0], ["M9", 736.985, 80.0], ["M9", 736.985, 84.0], ["M9", 736.985, 88.0],
  ["M9", 736.985, 112.0], ["M9", 736.985, 116.0], ["M9", 736.985, 120.0], ["M9", 736.985, 124.0], ["M9", 736.985, 128.0],
  ["M9", 736.985, 152.0], ["M9", 736.985, 156.0], ["M9", 736.985, 160.0], ["M9", 736.985, 164.0], ["M9", 736.985, 168.0],
  ["M9", 736.985, 192.0], ["M9", 736.985, 196.0], ["M9", 736.985, 200.0], ["M9", 736.985, 204.0], ["M9", 736.985, 208.0],
  ["M9", 736.985, 232.0], ["M9", 736.985, 236.0], ["M9", 736.985, 240.0], ["M9", 736.985, 244.0], ["M9", 736.985, 248.0],
  ["M9", 736.985, 272.0], ["M9", 736.985, 276.0], ["M9", 736.985, 280.0], ["M9", 736.985, 284.0], ["M9", 736.985, 288.0],
  ["M9", 736.985, 312.0], ["M9", 736.985, 316.0], ["M9", 736.985, 320.0], ["M9", 736.985, 324.0], ["M9", 736.985, 328.0],
  ["M9", 736.985, 352.0], ["M9", 736.985, 356.0], ["M9", 736.985, 360.0], ["M9", 736.985, 364.0], ["M9", 736.985, 368.0],
  ["M9", 776.985, 32.0], ["M9", 776.985, 36.0], ["M9", 776.985, 40.0], ["M9", 776.985, 44.0], ["M9", 776.985, 48.0],
  ["M9", 776.985, 72.0], ["M9", 776.985, 76.0], ["M9", 776.985, 80.0], ["M9", 776.985, 84.0], ["M9", 776.985, 88.0],
  ["M9", 776.985, 112.0], ["M9", 776.985, 116.0], ["M9", 776.985, 120.0], ["M9", 776.985, 124.0], ["M9", 776.985, 128.0],
  ["M9", 776.985, 152.0], ["M9", 776.985, 156.0], ["M9", 776.985, 160.0], ["M9", 776.985, 164.0], ["M9", 776.985, 168.0],
  ["M9", 776.985, 192.0], ["M9", 776.985, 196.0], ["M9", 776.985, 200.0], ["M9", 776.985, 204.0], ["M9", 776.985, 208.0],
  ["M9", 776.985, 232.0], ["M9", 776.985, 236.0], ["M9", 776.985, 240.0], ["M9", 776.985, 244.0], ["M9", 776.985, 248.0],
  ["M9", 776.985, 272.0], ["M9", 776.985, 276.0], ["M9", 776.985, 280.0], ["M9", 776.985, 284.0], ["M9", 776.985, 288.0],
  ["M9", 776.985, 312.0], ["M9", 776.985, 316.0], ["M9", 776.985, 320.0], ["M9", 776.985, 324.0], ["M9", 776.985, 328.0],
  ["M9", 776.985, 352.0], ["M9", 776.985, 356.0], ["M9", 776.985, 360.0], ["M9", 776.985, 364.0], ["M9", 776.985, 368.0],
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
