source [file join [file dirname [info script]] setup.tcl]

file mkdir $build_dir/place
read_db $build_dir/floorplan/${design}_pdn.odb
read_constraints $sdc_file
check_constraints $build_dir/place/constraint_gaps.rpt
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$signal_top_layer -clock M2-$signal_top_layer

# CHANNEL DENSITY
# The level plane's channels carry both pin faces of a pair, and a channel
# filled to the global density overflowed its horizontal tracks at global
# route. Each gap between two macros of a group is held to half density,
# from the macros' foot up to the core's north edge, since the channel's
# nets turn into the north band at its mouth and a full mouth overflowed
# there by a track. Above the macros the hold reaches a few microns past
# each side of the mouth, since the macros' clock gates and hold buffers
# gather there and a full band overflowed by a track beside the mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
  set gap [expr {([lindex $right 0] - [lindex $left 2]) / double($dbu)}]
  if {$gap > 2.0 && $gap <= $plane_channel + 1.0} {
    set bottom [expr {max([lindex $left 1], [lindex $right 1])}]
    set blockage [odb::dbBlockage_create $block [lindex $left 2] $bottom [lindex $right 0] $core_top]
    $blockage setSoft
    $blockage setMaxDensity $channel_density
    set top [expr {max([lindex $left 3], [lindex $right 3])}]
    set spread [expr {round($mouth_spread * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[lindex $left 2] - $spread}] $top \
      [expr {[lindex $right 0] + $spread}] $core_top]
    $blockage setSoft
    $blockage setMaxDensity $channel_density
  }
}

# NORTH BAND
# The band between the level plane's macros and the north edge holds the
# plane's pin-side logic, its clock gates and the hold buffers of the macro
# inputs, and with the channel mouths held it overflowed its horizontal
# tracks beside them. The whole band above the plane is held a little below
# the global density.
set plane_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [string match u_level_plane.* [$inst getName]] ? [$inst getBBox] : [continue]}
}]
set band_left [tcl::mathfunc::min {*}[lmap box $plane_boxes {$box xMin}]]
set band_right [tcl::mathfunc::max {*}[lmap box $plane_boxes {$box xMax}]]
set band_bottom [tcl::mathfunc::max {*}[lmap box $plane_boxes {$box yMax}]]
set blockage [odb::dbBlockage_create $block $band_left $band_bottom $band_right $core_top]
$blockage setSoft
$blockage setMaxDensity $band_density

# PLANE FLANKS
# Beside the plane's first and last macros, the plane's logic that the
# channel and band holds keep back gathered at up to full density, and
# global routing overflowed the horizontal tracks there by a track, from
# 3 um east of the last macro and up to 18 um west of the first. A strip
# beside each end of the plane, from the macros' mid height up to the
# north edge, is held to the band's density. The east strip stops at 10 um,
# since a wider one pushed the plane's flops across the middle of the core,
# where the scan chains change clock branch, and the stitch could then no
# longer latch every link that crossed.
set west_flank [expr {round($flank_width_west * $dbu)}]
set east_flank [expr {round($flank_width_east * $dbu)}]
set flank_bottom [expr {([[lindex $plane_boxes 0] yMin] + [[lindex $plane_boxes 0] yMax]) / 2}]
foreach {x0 x1} [list [expr {$band_left - $west_flank}] $band_left $band_right [expr {$band_right + $east_flank}]] {
  set blockage [odb::dbBlockage_create $block $x0 $flank_bottom $x1 $core_top]
  $blockage setSoft
  $blockage setMaxDensity $band_density
}

# PIN FACES
# A macro whose pins face open ground, rather than a channel, had the cells
# of its readers packed against the pin face, and global routing overflowed
# there by a track. A strip in front of each such face is held to the same
# density as the channels.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set depth [expr {round($pin_face_depth * $dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set face [list [$box xMax] [expr {[$box xMax] + $depth}]]
  } else {
    set face [list [expr {[$box xMin] - $depth}] [$box xMin]]
  }
  set open 1
  foreach other $macro_boxes {
    if {[lindex $other 0] < [lindex $face 1] && [lindex $other 2] > [lindex $face 0] &&
        [lindex $other 1] < [$box yMax] && [lindex $other 3] > [$box yMin]} {
      set open 0
    }
  }
  if {$open} {
    set blockage [odb::dbBlockage_create $block [lindex $face 0] [$box yMin] [lindex $face 1] [$box yMax]]
    $blockage setSoft
    $blockage setMaxDensity $channel_density
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
source [file join $flow_dir spares.tcl]

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis (the scan enable), which
# get theirs from the second step.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
buffer_remaining_ports
check_port_buffers

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement

# SCAN CHAIN BRANCHES
# Stitching a chain again leaves the repair buffers of its old links with
# no load. They are removed, and so is any buffer that this leaves idle.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set idle_found 1
  while {$idle_found} {
    set idle_found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
        continue
      }
      foreach term [$inst getITerms] {
        $term disconnect
      }
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      set idle_found 1
    }
  }
}

proc branch_fault_count {} {
  set count 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    incr count [branch_faults $chain]
  }
  return $count
}

# Legalizing a chain stitched again can move another flop next to the
# middle of the core across it. Such a link then gets a latch of its own,
# and latching and legalizing repeat until no link crosses a branch, three
# rounds at most.
mend_chain_branches
remove_idle_buffers
buffer_remaining_ports
detailed_placement
for {set round 0} {$round < 3 && [branch_fault_count] > 0} {incr round} {
  latch_crossing_links
  detailed_placement
}
chain_record
check_chain_branches
check_port_buffers
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# The channel limits have done their work on the placement. A soft blockage
# with a density is written to DEF with both keywords, which DEF readers
# refuse, so they go before the database is saved.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
