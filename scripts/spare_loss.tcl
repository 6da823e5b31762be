set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS AND REGISTERS
set boxes [dict create]
set registers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[regexp {^spare_c(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[dict size $boxes] < 2 || [llength $registers] == 0} {
  puts "FAIL no spare clusters or no registers in $::env(DEF)"
  exit 1
}
set centres [dict create]
dict for {cluster box} $boxes {
  lassign $box x0 y0 x1 y1
  dict set centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# NEAREST AND SECOND NEAREST
# A register beyond the reach once its nearest cluster is gone is charged to
# that cluster.
set reach [expr {$spare_reach * $dbu}]
set beyond [dict create]
dict for {cluster centre} $centres {
  dict set beyond $cluster 0
}
foreach register $registers {
  lassign $register x y
  set first {}
  set second {}
  dict for {cluster centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$first eq {} || $distance < [lindex $first 1]} {
      set second $first
      set first [list $cluster $distance]
    } elseif {$second eq {} || $distance < [lindex $second 1]} {
      set second [list $cluster $distance]
    }
  }
  if {[lindex $second 1] > $reach} {
    dict incr beyond [lindex $first 0]
  }
}

set spare 0
set worst 0
foreach cluster [lsort -dictionary [dict keys $beyond]] {
  set count [dict get $beyond $cluster]
  puts [format "cluster %s at (%.1f, %.1f) um: %d registers beyond %.1f um without it" $cluster \
    [expr {double([lindex [dict get $centres $cluster] 0]) / $dbu}] \
    [expr {double([lindex [dict get $centres $cluster] 1]) / $dbu}] $count $spare_reach]
  if {$count == 0} {
    incr spare
  }
  set worst [expr {max($worst, $count)}]
}
puts [format "%d of %d clusters can each be lost with every one of %d registers still within %.1f um; the others leave up to %d beyond" \
  $spare [dict size $centres] [llength $registers] $spare_reach $worst]
exit 0
