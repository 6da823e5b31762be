source [file join [file dirname [info script]] config.tcl]

set design towanda_lmc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname [file dirname [info script]]]/build"}]
set view [expr {[info exists ::env(CHAIN_VIEW)] ? $::env(CHAIN_VIEW) : "$build_dir/views/${design}_chains.txt"}]

# DATABASE
# A DEF is read only for a broken copy of the final layout, which is made by
# editing its text.
if {[info exists ::env(DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(DEF)
  set source_name $::env(DEF)
} else {
  read_db $build_dir/final/$design.odb
  set parts [file split $build_dir]
  set source_name [file join {*}[lrange $parts [lindex [lsearch -all -exact $parts build] end] end] final $design.odb]
}
set block [ord::get_db_block]

# NEXT ELEMENT
# The loads of a net are followed through buffers and inverters until they
# reach a scan input, a latch input or a scan output port. Functional loads
# end the search, so a flop's own fanout does not count as a branch.
proc next_elements {net} {
  set found {}
  set queue [list [list $net {}]]
  set steps 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverters
    if {[incr steps] > 4096} {
      error "the fanout of [$net getName] does not end"
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list latch $inst $inverters]
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $inverters]
        }
      } elseif {[regexp {^(INV|CKINV)} $master_name] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [concat $inverters [list $inst]]]
        }
      }
    }
  }
  return $found
}

# A latch's clock is traced back through the tree's buffers, inverters and
# gates to its port.
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq {}} {
      return none
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$driver findITerm A]
    } else {
      return none
    }
  }
  return none
}

proc element_name {element} {
  lassign $element kind object
  return [expr {$kind eq "port" ? [$object getName] : "$kind [$object getName]"}]
}

# CHAIN WALK
# Each line of a chain is one element with the polarity of the bit that it
# holds, against the bit at scan_in. A flop passes its bit on from QN, so
# the polarity turns at every flop as well as at every link inverter.
set chained [dict create]
set faults {}
set chain_text {}
set totals {0 0 0}

proc polarity {inverted} {
  return [expr {$inverted ? "inverted" : "true"}]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend faults "chain $chain: scan_in\[$chain\] has no net"
    continue
  }
  set net [$input getNet]
  set inverted 0
  set lines {}
  set flops 0
  set latches 0
  set link_inverters 0
  set fault {}
  while {$fault eq {}} {
    set found [next_elements $net]
    if {[llength $found] == 0} {
      set fault "broken after [$net getName], which reaches no scan input and no scan_out"
      break
    }
    if {[llength $found] > 1} {
      set fault "branches at [$net getName] to [join [lmap element $found {element_name $element}] {, }]"
      break
    }
    lassign [lindex $found 0] kind object inverters
    foreach inverter $inverters {
      set inverted [expr {!$inverted}]
      lappend lines [format "       inverter %-56s %-22s %s" [$inverter getName] [[$inverter getMaster] getName] [polarity $inverted]]
      incr link_inverters
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set fault "ends at [$object getName]"
      }
      lappend lines [format "       port     %-56s %-22s %s" [$object getName] "" [polarity $inverted]]
      break
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      set fault "reaches $kind $name a second time, first seen in chain [dict get $chained $name]"
      break
    }
    dict set chained $name $chain
    set cell [[$object getMaster] getName]
    if {$kind eq "flop"} {
      incr flops
      lappend lines [format "%6d flop     %-56s %-22s %s" $flops $name $cell [polarity $inverted]]
      set output_pin QN
      set inverted [expr {!$inverted}]
    } else {
      incr latches
      lappend lines [format "       latch    %-56s %-22s %-8s on %s" $name $cell [polarity $inverted] [clock_port [$object findITerm CLK]]]
      set output_pin Q
    }
    set net [[$object findITerm $output_pin] getNet]
    if {$net eq "NULL"} {
      set fault "broken at $kind $name, whose $output_pin is open"
    }
  }
  if {$fault ne {}} {
    lappend faults "chain $chain: $fault"
    continue
  }

  set header [format "chain %d scan_in\[%d\] to scan_out\[%d\]: length %d, lockup latches %d, link inverters %d, scan_out %s" \
    $chain $chain $chain $flops $latches $link_inverters [polarity $inverted]]
  puts "CHAINS $header"
  lappend chain_text $header [format "       port     %-56s %-22s %s" "scan_in\[$chain\]" "" true] {*}$lines ""
  set totals [lmap total $totals count [list $flops $latches $link_inverters] {expr {$total + $count}}]
}

# EVERY SCAN FLOP
set scan_flops 0
set left_out {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend left_out [$inst getName]
    }
  }
}
if {[llength $left_out] > 0 && [llength $faults] == 0} {
  lappend faults "[llength $left_out] scan flops lie on no chain, first [lindex $left_out 0]"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  exit 1
}

# VIEW
# The view is written under a temporary name and renamed only when every
# chain passed, so a failed walk leaves no view behind.
lassign $totals flops latches link_inverters
file mkdir [file dirname $view]
set stream [open $view.part w]
puts $stream "# scan chains of $design in shift order, walked from the connections of $source_name"
puts $stream "# flops are numbered from scan_in, the polarity column gives the bit held at that point against the bit at scan_in,"
puts $stream "# and a lockup latch names the clock port that it is open on while low"
puts $stream [format "# %d chains, %d scan flops, %d lockup latches, %d link inverters" $scan_chains $flops $latches $link_inverters]
puts $stream ""
puts -nonewline $stream [join $chain_text "\n"]
close $stream
file rename -force $view.part $view
puts [format "CHAINS %d chains, %d of %d scan flops, %d lockup latches, %d link inverters" \
  $scan_chains $flops $scan_flops $latches $link_inverters]
