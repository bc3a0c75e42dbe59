# Slice metal-only trial sign-off configuration
include = "signoff/rtu_slice.limits.toml"
design = "designs/rtu_slice.json"

# Equivalence proves the ECO netlist against the frozen synthesized netlist in the updated kit: its banned
# cells rewritten by the ECO's replacements (eco/synth_remap.py), because the updated Liberty cannot map them.
# make eco-synth proves that netlist equal to the RTL.
[files]
synth = "build/eco/synth/rtu_slice.v"
def = "$trial/final.def"
gds = "$trial/final.gds"

# The trial's layout folder and the ECO layout that it starts from. Both can be named on the command line
# (-D trial=... -D start=...) to judge a trial of another build.
[vars]
trial = "build/metal_trial/slice"
start = "build/eco/slice"

# the late kit update: banned cells gone from the Liberty, wire capacitance scaled in the extraction rules
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_FF_nldm_2*.lib*"]
rcx = "build/kit_eco/rcx_patterns.rules"

# A metal-only change: every cell and every filler stays where the ECO left it, with the same pins and outline.
[frozen]
start = "$start/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the trial changes connections and wires only, so the base layers of the ECO layout must stand unchanged"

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
