source [file join [file dirname [info script]] config.tcl]

set design towanda_lmc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname [file dirname [info script]]]/build"}]
set view "$build_dir/views/${design}_spares.txt"
set parts [file split $build_dir]
set source_name [file join {*}[lrange $parts [lindex [lsearch -all -exact $parts build] end] end] final $design.odb]

# SPARE INVENTORY
# Every spare cell of the final database with its cluster, cell, location
# (lower-left corner and orientation, um) and the nets on its pins, so that
# a metal-only fix can pick the nearest cluster and see what each pin is
# tied to. The flop's clock pin names the clock leaf net it hangs on. A spare
# that a metal fix has taken (an input off its cluster's tie nets, or an
# output wired) ends its row with "used".
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
set per_kind [dict create]
set used_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    continue
  }
  set pins {}
  set used 0
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    lappend pins "[$mterm getName]=$net_name"
    if {[$term isOutputSignal] && $net_name ne "open" && $kind ni {tielo tiehi}} {
      set used 1
    }
    if {[$term isInputSignal] && [$mterm getName] ne "CLK" && $net_name ni [list spare_c${cluster}_lo spare_c${cluster}_hi]} {
      set used 1
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [list $cluster [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient] [join [lsort $pins] " "]]
  if {$used} {
    lset rows end end "[lindex $rows end end]  used"
    incr used_count
  }
  dict incr per_kind $kind
}
if {[llength $rows] == 0} {
  error "no spare cell in the final database"
}

set out [open $view w]
puts $out "# Spare cells of the final database ($source_name), written by flow/spare_inventory.tcl."
puts $out "# cluster instance cell x_um y_um orientation pins"
foreach row [lsort -index 1 $rows] {
  puts $out [join $row "  "]
}
close $out
set summary {}
dict for {kind count} $per_kind {
  lappend summary "$count $kind"
}
puts "SPARES [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 0}]]] clusters: [join $summary {, }]; $used_count in use"
