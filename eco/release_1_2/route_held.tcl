source [file join [file dirname [info script]] .. .. flow config.tcl]

set work_dir $::env(ECO_WORK)
set_thread_count $thread_count

# SCRATCH SESSION
# The router moves neighbours and clock trunks to make way for new wires,
# even where they are marked fixed. Here every net but the changed ones is
# made special, with its wires as special wires, so that the router sees
# them as fixed shapes and routes only the changed nets. The new wires are
# then spliced into the edited DEF, which keeps every other wire as it was.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $work_dir/edited.def
set block [ord::get_db_block]

set handle [open $work_dir/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# HELD WIRES
# Regular wire ends reach half a width past their points unless an
# extension is given. The special copy always takes at least that, so that
# a held shape is never smaller than the original.
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set last {}
  set shapes 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
        set extension [expr {max($extension, $width / 2)}]
      }
      if {$last ne {}} {
        lassign $last last_x last_y last_extension
        set half [expr {$width / 2}]
        set reach [expr {max($extension, $last_extension)}]
        if {$last_x == $x} {
          set box [list [expr {$x - $half}] [expr {min($y, $last_y) - $reach}] [expr {$x + $half}] [expr {max($y, $last_y) + $reach}]]
        } else {
          set box [list [expr {min($x, $last_x) - $reach}] [expr {$y - $half}] [expr {max($x, $last_x) + $reach}] [expr {$y + $half}]]
        }
        odb::dbSBox_create $swire $layer {*}$box NONE
        incr shapes
      }
      set last [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$last eq {}} {
        error "via without a point on net [$net getName]"
      }
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      odb::dbSBox_create $swire $via [lindex $last 0] [lindex $last 1] NONE
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last [list [lindex $last 0] [lindex $last 1] [expr {$width / 2}]]
      incr shapes
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      lassign $last x y
      odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr held_shapes [hold_wire $net]
  }
  $net setSpecial
  incr held_nets
}
puts "held $held_nets nets as special, $held_shapes shapes"

# ROUTE
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-$signal_top_layer 0.0
global_route -verbose
detailed_route -output_drc $work_dir/drc.rpt -droute_end_iter 64 -verbose 1

set handle [open $work_dir/drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
  error "$violations routing violations around the changed nets, see $work_dir/drc.rpt"
}

foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "net $name has no wire after routing"
  }
}
write_def $work_dir/routed.def
