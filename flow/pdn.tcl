source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/${design}_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 straps at the stock pitch. M6 and M7 carry the
# current of the dense lanes to the mesh, and were sized from a drop estimate
# at the placement. M8 and M9 form the bump mesh at the widest strap the rules
# allow, so every 16 um bump pad covers two or three straps of its own net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 1.2
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 1.2

# Cut pitches keep the via arrays inside the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply stripes run east-west on M4. M5 straps cross them and meet
# the core grid's M6 straps above.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
  -grid_over_boundary -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

# BUMP SOURCES
# Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating in
# both directions. Sign-off feeds each bump at every M9 strap of its own net
# under the pad, at the pad's centre line and 6 um either side of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

set strap_x [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_top_layer} {
        dict lappend strap_x $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

set sources [dict create VDD {} VSS {}]
set bump_list {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    lappend bump_list [format "%s %.3f %.3f" $net_name $x $y]
    set points 0
    foreach center [lsort -real -unique [dict get $strap_x $net_name]] {
      if {abs($center - $x) <= $bump_pad / 2} {
        foreach offset {-6.0 0.0 6.0} {
          dict lappend sources $net_name [format {["%s", %.3f, %.3f]} $supply_top_layer $center [expr {$y + $offset}]]
        }
        incr points
      }
    }
    if {$points == 0} {
      error "bump $net_name at ($x, $y) has no $supply_top_layer strap of its net under it"
    }
  }
}
puts "BUMPS $columns x $bump_rows at $bump_pitch um, first at ([format %.3f $first_x], [format %.3f $first_y])"

set toml [open $build_dir/floorplan/${design}_bumps.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $toml
set listing [open $build_dir/floorplan/${design}_bumps.txt w]
puts $listing [join $bump_list "\n"]
close $listing

write_db $build_dir/floorplan/${design}_pdn.odb
