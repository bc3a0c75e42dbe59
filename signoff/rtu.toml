# Top sign-off configuration
include = ["signoff/rtu.limits.toml", "signoff/rtu_bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/rtu.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu.shift.sdc"]

[[macro]]
name = "rtu_slice"
lef = "build/slice/rtu_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/rtu_slice_SS.lib", fast = "build/slice/rtu_slice_FF.lib", typical = "build/slice/rtu_slice_TT.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# scan ports in functional mode, held by case analysis there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in shift mode, half the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the committed bump list must equal the one that the power grid step writes
[[rebuilt]]
committed = "signoff/rtu_bumps.toml"
built = "build/top/bumps.toml"
