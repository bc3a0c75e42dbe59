# Top layout settings

set design rtu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/top
if {[info exists ::env(TOP_BUILD)]} {
  set build_dir $::env(TOP_BUILD)
}
set netlist build/synth/rtu.v
set sdc_file constraints/rtu.func.sdc
set slice_lef build/slice/rtu_slice.lef
set slice_lib_slow build/slice/rtu_slice_SS.lib
set_thread_count 4

# kit
# Read only the threshold flavours that synthesis mapped into, so that repairs
# keep to them too.
set cell_flavours {RVT LVT}
if {[info exists ::env(CELL_VT)]} {
  set cell_flavours $::env(CELL_VT)
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc read_kit_views {} {
  global platform_dir cell_flavours slice_lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
  }
  read_lef $slice_lef
}

proc read_kit_timing {corner} {
  global platform_dir cell_flavours slice_lib_slow
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $cell_flavours {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_liberty $slice_lib_slow
}

# The platform's RC file leaves M8 and M9 without resistance, which the grid
# analysis needs. These values are the extraction rules' own.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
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
set margin_y 5.0
set channel_width 10.0
set spine_height 50.0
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

# placement
set west_modules {ray_port ray_convert ray_dispatch node_arbiter node_convert}
set east_modules {leaf_merge tmax_route}
set register_port_modules {csr_frontend}
set place_density 0.55

# global route
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
