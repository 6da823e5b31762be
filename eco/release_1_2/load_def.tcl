source [file join [file dirname [info script]] .. .. flow config.tcl]

set design towanda_lmc
set work_dir $::env(ECO_WORK)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $work_dir/spliced.def
set block [ord::get_db_block]

# SPARES
# A DEF carries neither dont_touch nor the firm placement of the spares, so
# both are set again. The spares that the change uses stay free.
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_c*_lo [$net getName]] && ![string match spare_c*_hi [$net getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  } else {
    lappend used [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_lo [$net getName]] || [string match spare_c*_hi [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "[llength $used] spares in use: [lsort $used]"

# The router's violation report of the change stands where the finish stage
# looks for one.
file copy -force $work_dir/drc.rpt $eco_dir/drc.rpt
write_db $eco_dir/$design.odb
