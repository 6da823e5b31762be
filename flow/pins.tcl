source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/${design}_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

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
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set layer [$tech findLayer [dict get $shapes $name layer]]
  lassign [lmap value [dict get $shapes $name rect] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr placed
}
puts "PINS $placed ports on their frozen shapes"

write_db $build_dir/floorplan/${design}_pins.odb
