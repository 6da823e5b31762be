source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/${design}_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# EDGES BY INTERFACE
# West takes the quantizer link and east the coder link. Registers, TAP and
# scan share the west end of the north edge, and the core clock and reset
# enter at its middle, where the trunk starts.
set members [dict create west {} east {} north_west {} north_mid {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge {}
  dict for {group pattern} $pin_edges {
    if {[regexp $pattern $name]} {
      set edge $group
      break
    }
  }
  if {$edge eq {}} {
    error "port $name belongs to no edge of the floorplan"
  }
  dict lappend members $edge $name
}

set north_west_end [expr {$north_west_share * $die_width}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [dict get $members west] -region left:*
set_io_pin_constraint -pin_names [dict get $members east] -region right:*
set_io_pin_constraint -pin_names [dict get $members north_west] -region top:0-$north_west_end
set_io_pin_constraint -pin_names [dict get $members north_mid] \
  -region top:[expr {$middle - $clock_pin_span / 2}]-[expr {$middle + $clock_pin_span / 2}]
dict for {group names} $members {
  puts "PINS $group [llength $names]"
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2.0

write_db $build_dir/floorplan/${design}_pins.odb
