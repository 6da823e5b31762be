source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/${design}_scan.odb

set block [ord::get_db_block]

# FROZEN PINS
# Release 1.3 keeps release 1.2's pins. Each signal port goes to the layer
# and shape that release 1.2's abstract gives it, as the pin list written
# from that abstract holds them.
set shapes [dict create]
set handle [open $frozen_pins]
set name {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^PIN (\S+)$} $line -> name]} {
    continue
  }
  if {[regexp {^  LAYER (\S+) ;$} $line -> layer]} {
    dict set shapes $name layer $layer
  } elseif {[regexp {^  RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    if {[dict exists $shapes $name rect]} {
      dict set shapes $name rects 2
    }
    dict set shapes $name rect [list $x1 $y1 $x2 $y2]
  }
}
close $handle

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name rect] || [dict exists $shapes $name rects]} {
    error "port $name has no single frozen shape in $frozen_pins"
  }
  lassign [dict get $shapes $name rect] x1 y1 x2 y2
  place_pin -pin_name $name -layer [dict get $shapes $name layer] \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
  incr placed
}
puts "PINS $placed ports on their frozen shapes"

write_db $build_dir/floorplan/${design}_pins.odb
