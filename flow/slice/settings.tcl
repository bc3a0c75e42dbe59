# Slice layout settings

set design rtu_slice
set build_dir build/slice
if {[info exists ::env(SLICE_BUILD)]} {
  set build_dir $::env(SLICE_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count 4
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}

# router steps that OpenROAD lacks
source tools/router_steps.tcl

# kit
# Layout repairs with the threshold flavours that synthesis mapped into, which CELL_VT names.
set cell_flavours RVT
if {[info exists ::env(CELL_VT)]} {
  set cell_flavours $::env(CELL_VT)
}
set sram_masters {fakeram7_128x64 fakeram_256x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# An updated copy of the kit, such as the ECO's, replaces the installed Liberty, extraction rules and layer RC.
set kit_lib_dir $platform/lib/NLDM
if {[info exists ::env(KIT_LIB_DIR)]} {
  set kit_lib_dir $::env(KIT_LIB_DIR)
}
set wire_values $platform/setRC.tcl
if {[info exists ::env(KIT_RC)]} {
  set wire_values $::env(KIT_RC)
}

proc read_kit_views {} {
  global platform cell_flavours sram_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    set tag [string map {VT ""} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Read one corner's Liberty, into a named scene where the session has several.
proc read_kit_timing {corner {scene ""}} {
  global kit_lib_dir cell_flavours sram_masters
  set target [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavour $cell_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$target [lindex [glob $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    }
  }
  foreach master $sram_masters {
    read_liberty {*}$target $kit_lib_dir/$master.lib
  }
}

# Load the slow corner for setup and the fast one for hold.
proc read_kit_corners {} {
  define_corners slow fast
  read_kit_timing SS slow
  read_kit_timing FF fast
}

# floorplan
set site asap7sc7p5t

# Keep rows this far from a macro. The wider gap on the pin side leaves room for the hold buffers that every
# SRAM input needs.
set macro_halo_x 2.16
set macro_halo_y 1.08

# The ray banks feed the lane at the north edge, so they stand at the top of each column. Low record halves
# (banks 0 and 2) go west, high halves (banks 1 and 3, which t-max updates rewrite) go east beside the t-max
# pins. List banks 0 and 1 go west, 2 and 3 east, with the filter between them.
set west_ray_banks {0 2}
set east_ray_banks {1 3}
set west_list_banks {0 1}
set east_list_banks {2 3}

# pins
set pin_layers {M3 M5}
set pin_depth 0.144

# Order the north-edge pins by interface from west to east. Ray loads and node requests face the top's
# west end, leaf work and t-max updates its east end, and the node broadcast sits in the middle, by the lane.
set pin_groups {
  {load_valid load_ready load_close load_slot[*] load_record[*] load_tag[*]}
  {node_req_valid node_req_ready node_req_addr[*] node_ready}
  {bcast_valid bcast_slice[*] bcast_node[*]}
  {rst cfg_slice[*] cfg_enable cfg_root_node[*] cfg_node_lead[*]}
  {stat_*}
  {scan_en scan_in[*] scan_out[*]}
  {tmax_valid tmax_ready tmax_slot[*] tmax_generation[*] tmax_tag[*] tmax_value[*]}
  {leaf_valid leaf_ready leaf_data[*]}
}

# power grid
# The strap offsets centre every strap on a routing track. At these M5 offsets no strap straddles the edge of
# the west SRAM column, where its vias to the M4 supply bars would fall short.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.048}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.512}

# scan
# Reset synchronizers stay out of the chains.
set scan_excluded {*reset_sync*}

# scan stitching
# Chains are shortened by reversing stretches of up to scan_order_window flops.
set scan_chain_limit 350
set scan_order_window 20
set scan_buffer BUFx2_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# taps
set tap_distance 25

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.68
set cell_padding 1
set routing_adjustment 0.25

# clock tree
# Estimate clock wires as M5, where the tree is routed. The platform's default of 51 ohm/um is nearly three
# times M5's and makes the tree look slow.
set clock_wire_layer M5
set clock_max_skew 40

# Cap the sink clusters at 32 pins. At the 37.5 ps slew aim a leaf drives 16 to 21 registers, and with the
# default cap of 64 the tree on this core grew a level of cluster drivers (141 branch buffers against 93). The
# saving depends on the placement, so measure the clock power again when the placement changes (power-trace-1).
set clock_sink_cluster 32

# repair margins
# Each margin is the specification's floor plus what the flow's extraction reads better than sign-off's on the
# same routed slice. Hold: floor 5 ps at FF, and the flow read +7.4 ps where sign-off read +4.3 ps at an SRAM
# data input of the recovered slice with spare cells (integration-1). Setup: floor 15 ps at SS; the flow reads 5 to 8 ps worse than sign-off
# there, so it adds nothing, but the margin also covers the 1.6 ps that the ECO lost at this level in release
# 1.0 (measure-1).
set hold_margin 8.4
set setup_margin 16.6

# Report the mean register clock arrival at each corner, and stop where an SRAM is clocked further than the
# window from it. The tree builder balances the SRAM clock pins with the registers, so they need no tree of
# their own.
set sram_clock_window 40

proc check_clock_arrival {stage} {
  global sram_clock_window
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    puts [format "%s: insertion delay at %s %.1f ps, mean over the registers" $stage $scene $mean]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
      with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "$stage: no clock arrival at [get_full_name $pin]"
      }
      set offset [expr {($early + $late) / 2 - $mean}]
      puts [format "%s: %s at %s %+.1f ps from the mean" $stage [get_full_name $pin] $scene $offset]
      if {abs($offset) > $sram_clock_window} {
        error "$stage: [get_full_name $pin] is clocked [format %+.1f $offset] ps from the registers at $scene"
      }
    }
  }
}

# routing
# Detailed routing starts only from a global route with no overflow and a setup miss within this limit.
set route_slack_limit 20
set extraction_rules $platform/rcx_patterns.rules
if {[info exists ::env(KIT_RULES)]} {
  set extraction_rules $::env(KIT_RULES)
}

# power recovery
# After routing, cells move to leaner masters only where setup keeps recovery_slack plus recovery_margin in
# hand. The margin covers what sign-off's extraction reads worse than the flow's.
set recovery_slack 15
set recovery_margin [expr {$setup_margin - $recovery_slack}]

# Fill after routing with plain fillers alone, in every flavour that the rows hold. Decap cells bring M1 shapes
# that can break spacing to the wires already there.
set filler_cells {}
foreach flavour $cell_flavours {
  set tag [string map {VT ""} $flavour]
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
