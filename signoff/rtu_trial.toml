# Top metal-only trial sign-off configuration
include = ["signoff/rtu.limits.toml", "signoff/rtu_bumps.toml"]
design = "design.json"

# Equivalence proves the ECO netlist against the frozen synthesized netlist in the updated kit: its banned
# cells rewritten by the ECO's replacements (eco/synth_remap.py), because the updated Liberty cannot map them.
# make eco-synth proves that netlist equal to the RTL.
[files]
synth = "build/eco/synth/rtu.v"
def = "$trial/final.def"
gds = "$trial/final.gds"

# The trial's layout folder, the ECO layout that it starts from and the slice that it keeps unchanged. Each
# can be named on the command line (-D trial=... -D start=... -D slice=...) to judge a trial of another build.
[vars]
trial = "build/metal_trial/top"
start = "build/eco/top"
slice = "build/eco/slice"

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
sdc = ["constraints/rtu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu.shift.sdc"]

[[macro]]
name = "rtu_slice"
lef = "$slice/rtu_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/rtu_slice_SS.lib", fast = "$slice/rtu_slice_FF.lib", typical = "$slice/rtu_slice_TT.lib" }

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

# reserved fields of the port words
[[allow]]
what = "unread_input"
names = ["node_rsp_data[448]", "node_rsp_data[449]", "node_rsp_data[450]", "node_rsp_data[451]", "node_rsp_data[452]", "node_rsp_data[453]", "node_rsp_data[454]", "node_rsp_data[455]", "node_rsp_data[456]", "node_rsp_data[457]", "node_rsp_data[458]", "node_rsp_data[459]", "node_rsp_data[460]", "node_rsp_data[461]", "node_rsp_data[462]", "node_rsp_data[463]", "node_rsp_data[464]", "node_rsp_data[465]", "node_rsp_data[466]", "node_rsp_data[467]", "node_rsp_data[468]", "node_rsp_data[469]", "node_rsp_data[470]", "node_rsp_data[471]", "node_rsp_data[472]", "node_rsp_data[473]", "node_rsp_data[474]", "node_rsp_data[475]", "node_rsp_data[476]", "node_rsp_data[477]", "node_rsp_data[478]", "node_rsp_data[479]", "csr_wdata[31]", "tmax_data[63]"]
reason = "the node response's reserved word (bits 479:448), the t-max update's reserved bit 63 and bit 31 of the register write data, which no register has, are not read"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_frontend.request_level", "u_csr_registers.ack_level", "u_csr_registers.serving", "u_csr_frontend.serving_echo"]
reason = "the register port's four-phase request and acknowledge levels and the core's serving flag, out and back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_frontend.held_write", "u_csr_frontend.held_wdata", "u_csr_frontend.held_addr"]
reason = "held by the front end from before the request level rises until the next access starts, which waits for the acknowledge to fall; the core copies them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr_registers.read_data"]
reason = "held by the core from before the acknowledge level rises until its next access, which follows a new request or, after a core reset, the return of its serving flag; the front end copies it only after its synchronized acknowledge rises, and the request has fallen before either"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync.rst_sync_n"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta_n", "u_reg_reset_sync.rst_sync_n"]
reason = "the register clock's reset is asserted asynchronously and released through its synchronizer"
