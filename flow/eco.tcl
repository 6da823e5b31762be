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

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps at the typical corner. On the
# routed leaves that was 0.69 of the slow corner's slew, so a leaf buffer
# whose registers see more than 80 ps here takes the next size up.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_slew_limit 80.0
set slow_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  set size [lsearch $leaf_sizes [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $leaf_slew_limit} {
    lappend slow_leaves [list $inst [lindex $leaf_sizes [expr {$size + 1}]] $worst]
  }
}
puts "before the ECO: [llength $slow_leaves] leaf buffers over $leaf_slew_limit ps of clock pin slew"

# REPAIR
# Only a round with misses changes the database. Extraction drops the
# router's patches from the session, so a clean database is copied as it
# stands, and a repaired one goes through the detailed router again. Cells that stand are locked
# around the legalizer, so that only new and resized cells move, and the
# nets whose pins changed lose their wires and are routed again.
if {$setup_before < 0 || $hold_before < 0 || [llength $slow_leaves] > 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  foreach leaf $slow_leaves {
    lassign $leaf inst size worst
    puts [format "%s %s -> %s, %.1f ps" [$inst getName] [[$inst getMaster] getName] $size $worst]
    replace_cell [$inst getName] $size
    set locked [lsearch -all -inline -not -exact $locked $inst]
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
