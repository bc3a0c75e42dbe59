# Slice sign-off configuration
include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

[files]
synth = "build/synth/rtu_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_slice.shift.sdc"]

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

# slice port budgets: half the period outside, because the top registers each port beside the slice. The top's
# launch delivers no functional input earlier than 45 ps after the slice's mean register clock (3.6% of the core
# period), and no scan input earlier than 12 ps (0.96%), as measured in flat timing at FF and derived in the
# slice constraints.
[[timing.port]]
name = "*"
input_pct = [3.6, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0.96, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Synthesis re-encodes these lane registers, so they have no partner of the same function. The equivalence
# target on the routed database (equivalence-slice-placed with PLACED_DATABASE=build/slice/final.odb) proves the
# whole netlist equal to the RTL.
[[retimed]]
registers = ["g_lane[0].u_box_lane.scale_infinite_1*", "g_lane[0].u_box_lane.scale_up_infinite_1*", "g_lane[0].u_box_lane.out_hit*"]
reason = "synthesis re-encodes the lane's infinity flags and hit outputs; the routed netlist is proved equal to the RTL by the equivalence target"
