source [file join [file dirname [info script]] setup.tcl]

# CORNERS
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}

file mkdir $build_dir/eco
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_modes $slow_libs $fast_libs
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/before.spef
read_spef $build_dir/eco/before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Only a round with misses changes the database. Extraction drops the
# router's patches from the session, so a clean database is copied as it
# stands, and a repaired one goes through the detailed router again. Cells that stand are locked
# around the legalizer, so that only new and resized cells move, and the
# nets whose pins changed lose their wires and are routed again.
if {$setup_before < 0 || $hold_before < 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  repair_design
  if {$setup_before < 0} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin 5
  buffer_remaining_ports
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  check_port_buffers
  check_supply_pins
  write_db $build_dir/eco/$design.odb
} else {
  file copy -force $build_dir/route/$design.odb $build_dir/eco/$design.odb
  file mtime $build_dir/eco/$design.odb [clock seconds]
}
