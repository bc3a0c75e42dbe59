# Top layout settings

set design rtu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/top
if {[info exists ::env(TOP_BUILD)]} {
  set build_dir $::env(TOP_BUILD)
}
set netlist build/synth/rtu.v
set sdc_file constraints/rtu.func.sdc
set slice_dir build/slice
if {[info exists ::env(SLICE_BUILD)]} {
  set slice_dir $::env(SLICE_BUILD)
}
set slice_lef $slice_dir/rtu_slice.lef
set slice_lib_slow $slice_dir/rtu_slice_SS.lib
set slice_lib_fast $slice_dir/rtu_slice_FF.lib
set thread_count 4
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count

# kit
# Read only the threshold flavours that synthesis mapped into, so that repairs
# keep to them too.
set cell_flavours {RVT LVT}
if {[info exists ::env(CELL_VT)]} {
  set cell_flavours $::env(CELL_VT)
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# An updated copy of the kit, such as the ECO's, replaces the installed Liberty, extraction rules and layer RC.
set kit_lib_dir $platform_dir/lib/NLDM
if {[info exists ::env(KIT_LIB_DIR)]} {
  set kit_lib_dir $::env(KIT_LIB_DIR)
}
set wire_values $platform_dir/setRC.tcl
if {[info exists ::env(KIT_RC)]} {
  set wire_values $::env(KIT_RC)
}

proc read_kit_views {} {
  global platform_dir cell_flavours slice_lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
  }
  read_lef $slice_lef
}

# Read one corner's Liberty, into a named scene where the session has several.
proc read_kit_timing {corner {scene ""}} {
  global kit_lib_dir cell_flavours slice_dir
  set target [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set lib_dir $kit_lib_dir
  foreach flavour $cell_flavours {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$target $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$target $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$target $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$target $slice_dir/rtu_slice_$corner.lib
}

# Load the slow corner for setup and the fast one for hold.
proc read_kit_corners {} {
  define_corners slow fast
  read_kit_timing SS slow
  read_kit_timing FF fast
}

# router steps that OpenROAD lacks
source tools/router_steps.tcl

# The platform's RC file leaves M8 and M9 without resistance, which the grid
# analysis needs. These values are the extraction rules' own.
proc set_wire_values {} {
  global wire_values
  source $wire_values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Give a placed pin its exact shape, in database units: one box on one layer.
proc lock_pin_shape {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no pin $name"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pins: $name has [llength $bpins] pin shapes, not one"
  }
  set status [[lindex $bpins 0] getPlacementStatus]
  odb::dbBPin_destroy [lindex $bpins 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
}

# slices by number, taken from the instance name
proc slice_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_slice"} {
      regexp {(\d+)} [$inst getName] -> number
      lappend found [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# floorplan
set slice_count 8
set margin_x 5.0
set channel_width 10.0

# The west edge's 822 ports need 45.1 um of the spine on every second M4 and M6 track, more than its busiest
# cut. At 46.17 and 48.06 um the global route still went a track over beside the north slices' pin edge,
# at 48.06 um in the routing step after the clock tree, so the spine keeps release 1.1's 50.22 um
# (specification, section Spine tracks).
set spine_height 50.22

# The north margin holds the scan ports' repeaters, about 500 cells and 52 um2 in release 1.1, in clusters
# over each column's slice chains: six rows keep them under half full there. The south margin holds a few
# register port cells: two rows. Each margin adds the core's inset and the slices' halo to its rows.
set north_margin_rows 6
set south_margin_rows 2
set slice_halo 1.08
set core_space 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Slices go on a 0.144 um grid, the common pitch of M3 and M5, so that their
# pins land on the top's tracks.
set slice_grid 0.144

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -pitch 10.8 -offset 1.0}
set m6_strap {-width 0.288 -pitch 21.6 -offset 2.0}
set m7_strap {-width 0.544 -pitch 5.4 -offset 1.0}
set m8_strap {-width 1.6 -pitch 10.0 -offset 5.0}
set m9_strap {-width 1.6 -pitch 10.0 -offset 5.0}
set macro_column_width 16.72
set bump_step 20.0
set bump_size 16.0

# scan
# Reset synchronizers stay out of the chains, and no chain may end on a synchronizer's first stage, which would
# then drive a scan output as well as its second stage.
set scan_excluded {*reset_sync*}
set scan_first_stages {*_sync.meta*}
set scan_chain_limit 350
set scan_clock_chains {clk 25 reg_clk 1}
set scan_order_window 20
set scan_buffer BUFx2_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# Free scan_en after the constraints are read, so that the shift paths through SI are timed and get hold
# repair. Sign-off holds scan_en in each mode, so its own paths to the SE pins, which cross the die from a
# port budget of half a core cycle, are left untimed.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# placement
# Find the signal ports that have no buffer of their own, and put one back at each where repair took it out.
# Sign-off asks for a buffer at every port that switches.
set port_buffer BUFx3_ASAP7_75t_R
proc bare_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pins [lmap iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {set iterm} else continue
    }]
    if {[llength $pins] == 0} {
      continue
    }
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[llength $pins] > 1 || ![string match BUF* [$master getName]]} {
      lappend bare $net
    }
  }
  return $bare
}
proc buffer_bare_ports {stage} {
  global port_buffer
  set bare [bare_ports]
  foreach net $bare {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_buffer
  }
  puts "$stage: [llength $bare] ports buffered again"
}

set west_modules {ray_port ray_convert ray_dispatch node_arbiter node_convert}
set east_modules {leaf_merge tmax_route}
set register_port_modules {csr_frontend}
set place_density 0.55

# clock tree
# The trunks are built by hand along the planned route, with repeaters at most trunk_step apart and each
# root buffer trunk_port_offset inside its port. Clock wires are estimated as M5. The top's registers hang on
# the H beside the slices, so that the trunk's wire delay, which stays the same at SS and FF, is common to both.
# The step gives the shortest trunk, with one repeater between the root and the spine: at 40 um the slices'
# clock pins came 130 ps later, and a second repeater in the channel cost 13 ps.
set trunk_buffer BUFx16f_ASAP7_75t_R
set trunk_step 180.0
set trunk_port_offset 2.0
set clock_wire_layer M5
set clock_max_skew 30

# repair margins
# Each margin is the specification's floor plus what the flow's extraction reads better than sign-off's on the
# same routed top. Hold: floor 5 ps at FF. On the top's ECO of the release 1.1 candidate the flow read +5.2 ps
# where sign-off read -5.4 ps (top-eco-signoff-3), because sign-off picks the input ports' reference register one
# corner at a time and the flow picks one for both corners. The frozen top has the same ports and reference, so
# its margin takes the same 10.6 ps. Setup: floor 15 ps at SS; the flow reads 6 to 15 ps worse than sign-off
# there, so it adds nothing, but the margin also covers the 32.6 ps that the ECO lost at this level in release
# 1.0 (measure-1), so that the ECO still closes.
set hold_margin 15.6
set setup_margin 47.6

# The trees below the taps are built of LVT buffers, which are about 1.75 times slower at SS than at FF, as the
# slice's own tree is. RVT buffers at light load are about 1.9 times slower, and an RVT tree came 9 ps late at
# SS and 9 ps early at FF against the slices.
set clock_tree_cells {}
foreach drive {4f 6f 8 10 12f 16f 24} {
  lappend clock_tree_cells BUFx${drive}_ASAP7_75t_L
}

# Each register branch is balanced against the slices at both corners by trim buffers ahead of its tap, whose
# count, drives and threshold flavours, with the drive of the tap, set the branch's delay in steps of 1 to 3 ps.
# An LVT buffer is about 1.75 times slower at SS than at FF and an RVT one about 1.9 times, so the mix sets the
# two corners apart. A trim buffer adds about clock_trim_stage on the mean of the corners. The weakest buffers
# are banned by the kit update, so the drives start at BUFx3.
set clock_trim_cell BUFx6f_ASAP7_75t_R
set clock_trim_cells {}
foreach flavour {R L} {
  foreach drive {3 4f 6f 8 12f 16f 24} {
    lappend clock_trim_cells BUFx${drive}_ASAP7_75t_$flavour
  }
}
set clock_trim_stage 20.0
set clock_balance_window 4.0
set clock_balance_limit 8

# global route
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# routing
# Detailed routing starts only from a global route with no overflow and a setup miss within this limit. The
# routing step keeps 80% of each layer's tracks for the global router, not 75%. At 75% single gcell edges at
# the slices' pin edges went one track over with free tracks left, and detailed routing cleared them.
set route_slack_limit 20
set route_layer_adjustment 0.2
set extraction_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(KIT_RULES)]} {
  set extraction_rules $::env(KIT_RULES)
}

# power recovery
# After routing, cells move to leaner masters only where setup keeps recovery_slack plus recovery_margin in
# hand on the flow's extraction, which is the routing repair's own margin, as in the slice. Sign-off's extraction
# reads the top's nets worse than the flow's by an amount that changes net by net (eco-3), so no margin here can
# stand for it. The round that follows repairs on sign-off's own parasitics instead.
set recovery_slack 15
set recovery_margin [expr {$setup_margin - $recovery_slack}]

# repair on sign-off's parasitics
# After recovery, setup is repaired on sign-off's parasitics of the recovered layout to recovery_slack plus
# round_setup_margin. The margin covers what flat timing of the unit reads worse than the top with its slice
# views: 5.6 to 5.8 ps on the worst path into u_slice_7 (signoff-make-4, top-record-5), and up to 4.5 ps more
# where a slice's registers are clocked later than its top registers (measure-4).
set round_setup_margin 10

# Fill after routing with plain fillers alone, in every flavour that the rows hold. Decap cells bring M1 shapes
# that can break spacing to the wires already there.
set filler_cells {}
foreach flavour $cell_flavours {
  set tag [string map {VT ""} $flavour]
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
