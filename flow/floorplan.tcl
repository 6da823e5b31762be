source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# MEASURED AREA
# Cell area counts the scan flops that the next stage puts in, so the outline
# holds at 50% once they are in.
set cell_area 0.0
set scan_growth 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne {} && ![keeps_plain_flop [$inst getName]]} {
    lassign $twin scan_name needs_inverter inverter_name
    set growth [expr {[um2 [$db findMaster $scan_name]] - [um2 $master]}]
    if {$needs_inverter} {
      set growth [expr {$growth + [um2 [$db findMaster $inverter_name]]}]
    }
    set scan_growth [expr {$scan_growth + $growth}]
  }
}

# OUTLINE
# The core is the frozen one. The outline that this netlist's measured area
# would give at the target utilization is reported beside it.
set row_height 0.270
set site_width 0.054
set tap_area [um2 [$db findMaster $tap_cell]]
set tall_macro 0.0
foreach inst $macros {
  set tall_macro [expr {max($tall_macro, double([[$inst getMaster] getHeight]) / $dbu)}]
}
set min_height [expr {$tall_macro + 2 * $macro_edge_margin}]
set rows [expr {int(round($core_height / $row_height))}]
set tap_estimate [expr {$rows * ($core_width / (2.0 * $tap_distance) + 2 + 2 * [llength $macros]) * $tap_area}]
set needed [expr {$cell_area + $scan_growth + $tap_estimate + $macro_area}]
puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $tap_estimate $macro_area]
puts [format "FLOORPLAN frozen core %.3f x %.3f um (%d rows), least height %.1f um" \
  $core_width $core_height $rows $min_height]
puts [format "FLOORPLAN this netlist would need %.0f um2 of core at %.0f%%, the frozen core has %.0f um2 (%.1f%% used)" \
  [expr {$needed / $target_utilization}] [expr {100 * $target_utilization}] [expr {$core_width * $core_height}] \
  [expr {100 * $needed / ($core_width * $core_height)}]]
if {$core_height < $min_height} {
  error "the frozen core is lower than the macros need"
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Each third of the level plane is a pair with the even macro mirrored, so the
# two pin faces look at each other across the channel that holds its read
# steering. The pairs stand back to back from the west end of the plane. The
# line buffer and output bank 0 face west towards the passes and the packer.
# Output bank 1 faces east (R180), because most of its readers, the packer's
# merge and the coder-link stage, sit east of it, and with its pins to the
# west its read data ran under or around the bank. Turned rather than
# mirrored, its read data pins come to the north end of the face, next to
# the band, where the read data leaves the crowded south corner.
proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
# Macro x is rounded up to a 0.432 um step, which is both the site and the M5 track
# pitch times a whole number, so rows and macro straps line up.
proc put_macro {inst x y orientation} {
  set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  puts [format "MACRO %-45s %-16s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set plane {}
set line_buffer {}
set output_banks {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_level_plane[./]u_third([0-2])_(even|odd)[./]} $name -> third parity]} {
    dict set plane $third $parity $inst
  } elseif {[regexp {u_line_buffer[./]} $name]} {
    set line_buffer $inst
  } elseif {[regexp {u_out_buffer[./]u_bank([01])[./]} $name -> bank]} {
    dict set output_banks $bank $inst
  } else {
    error "macro $name belongs to no group of the floorplan"
  }
}
if {[dict size $plane] != 3 || $line_buffer eq {} || [dict size $output_banks] != 2} {
  error "expected six level plane macros, one line buffer and two output banks"
}

# Tall macros stand 1 um above the south edge, so all the height that the
# core has beyond them makes one band along the north edge, under the clock
# entry, instead of two thin ones.
lassign [macro_size [dict get $plane 0 even]] macro_width macro_height
set macro_y [expr {$core_lly + $macro_edge_margin}]
set cursor [expr {$core_llx + $ingest_share * $core_width}]
for {set third 0} {$third < 3} {incr third} {
  set even [dict get $plane $third even]
  set odd [dict get $plane $third odd]
  put_macro $even $cursor $macro_y MY
  put_macro $odd [expr {double([[$even getBBox] xMax]) / $dbu + $plane_channel}] $macro_y R0
  set cursor [expr {double([[$odd getBBox] xMax]) / $dbu}]
}
set plane_east $cursor

set group_width [expr {3 * $macro_width + 2 * $output_channel}]
set group_east [expr {$core_urx - $coder_share * $core_width}]
set group_x [expr {$group_east - $group_width}]
lassign [macro_size $line_buffer] buffer_width buffer_height
put_macro $line_buffer $group_x [expr {$core_ury - $macro_edge_margin - $buffer_height}] R0
set cursor [expr {double([[$line_buffer getBBox] xMax]) / $dbu}]
foreach bank {0 1} orientation {R0 R180} {
  set inst [dict get $output_banks $bank]
  put_macro $inst [expr {$cursor + $output_channel}] $macro_y $orientation
  set cursor [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set group_x [expr {double([[$line_buffer getBBox] xMin]) / $dbu}]
set group_east $cursor
puts [format "FLOORPLAN level plane %.1f to %.1f um, output group %.1f to %.1f um, lanes and packer %.1f um wide" \
  [expr {$core_llx + $ingest_share * $core_width}] $plane_east $group_x $group_east [expr {$group_x - $plane_east}]]

foreach inst $macros {
  set halo [expr {round($macro_halo * $dbu)}]
  $inst setHalo $halo $halo $halo $halo
}

# STRIPS AT THE EDGES
# The strip between a macro and the die edge that it stands against holds no
# rows, yet global routing ran packer nets east and west through it under the
# output banks and overflowed where it opens out at the bank corner. Routing
# blockages on the low horizontal layers close each such strip, so that nets
# cross the macros on M6 or in the north band. Each blockage stops a halo
# short of the macro's sides, which leaves the router room to reach the pins
# at the corners of the pin face.
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_layers {M2 M3 M4}
foreach inst $macros {
  set box [$inst getBBox]
  set strips {}
  if {[$box yMin] - [$core yMin] < 2 * $dbu} {
    lappend strips [list [$die yMin] [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < 2 * $dbu} {
    lappend strips [list [$box yMax] [$die yMax]]
  }
  foreach strip $strips {
    foreach layer $strip_layers {
      odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [expr {[$box xMin] + $halo}] [lindex $strip 0] [expr {[$box xMax] - $halo}] [lindex $strip 1]
    }
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_count 0
set placed_tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr tap_count
    set placed_tap_area [expr {$placed_tap_area + [um2 [$inst getMaster]]}]
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    incr short_rows
  }
}
puts [format "FLOORPLAN %d taps (%.0f um2), %d rows, %d of them under 14 um" \
  $tap_count $placed_tap_area [llength [$block getRows]] $short_rows]
puts [format "FLOORPLAN utilization with scan %.1f%%" \
  [expr {100 * ($cell_area + $scan_growth + $placed_tap_area + $macro_area) / ($core_width * $core_height)}]]

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
