source [file join [file dirname [info script]] config.tcl]

set design towanda_lmc
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $thread_count

# ONE CORNER
set process [dict get {slow _SS_ fast _FF_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $process] $lib]
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build_dir/final/$design.spef

set block [ord::get_db_block]

# TAP OF EACH REGISTER
# Each trunk tap's tree is walked down through buffers, inverters and clock
# gates to the register clock pins.
proc master_of {inst} {
  [$inst getMaster] getName
}

set tap_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_tap_(\d+)$} [$inst getName] -> tap]} {
    continue
  }
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [master_of $sink]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$sink findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$sink findITerm GCLK] getNet]
      } elseif {[regexp {^S?DF} $master]} {
        dict set tap_of [$sink getName] $tap
      }
    }
  }
}

# CHAIN LINKS
# The scan input of each scan flop is traced back through buffers and
# inverters to the flop or lockup latch that drives it.
proc scan_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [list port {}]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set master [master_of $driver]
    if {[regexp {^S?DF} $master]} {
      return [list flop $driver]
    } elseif {[string match DLL* $master]} {
      return [list latch $driver]
    } elseif {[$driver findITerm A] ne "NULL" && [llength [$driver getITerms]] <= 4} {
      set iterm [$driver findITerm A]
    } else {
      error "scan input traced to [$driver getName] ($master)"
    }
  }
}

set classes {same_tap within_half across_halves latched other_clock}
foreach class $classes {
  dict set count $class 0
  dict set worst_skew $class -1e9
  dict set worst_hold $class 1e9
}
set half_links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    continue
  }
  set name [$inst getName]
  if {$kind eq "latch"} {
    set class latched
  } elseif {![dict exists $tap_of $name] || ![dict exists $tap_of [$source getName]]} {
    set class other_clock
  } else {
    set capture_tap [dict get $tap_of $name]
    set launch_tap [dict get $tap_of [$source getName]]
    if {$capture_tap == $launch_tap} {
      set class same_tap
    } elseif {$capture_tap / 4 == $launch_tap / 4} {
      set class within_half
    } else {
      set class across_halves
    }
  }
  set skew [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - \
    [get_property [get_pins [$source getName]/CLK] arrival_min_rise]}]
  set hold [get_property [get_pins $name/SI] slack_min]
  dict incr count $class
  dict set worst_skew $class [expr {max([dict get $worst_skew $class], $skew)}]
  dict set worst_hold $class [expr {min([dict get $worst_hold $class], $hold)}]
  if {$class eq "within_half"} {
    lappend half_links [list $hold $skew [$source getName] $name $launch_tap $capture_tap]
  }
}

# REPORT
set report [open $build_dir/final/scan_skew_$corner.rpt w]
puts $report "scan_shift, $corner corner, extracted parasitics; skew is the capture clock's late arrival less the launch clock's early arrival"
puts $report [format "%-14s %6s %12s %16s" class links "skew max ps" "hold slack ps"]
foreach class $classes {
  if {[dict get $count $class] == 0} {
    puts $report [format "%-14s %6d %12s %16s" $class 0 - -]
  } else {
    puts $report [format "%-14s %6d %12.1f %16.1f" $class [dict get $count $class] \
      [dict get $worst_skew $class] [dict get $worst_hold $class]]
  }
}
puts $report "\nthe ten thinnest links between taps of one half"
foreach link [lrange [lsort -real -index 0 $half_links] 0 9] {
  puts $report [format "%8.1f ps hold  %6.1f ps skew  tap %d to %d  %s -> %s" \
    [lindex $link 0] [lindex $link 1] [lindex $link 4] [lindex $link 5] [lindex $link 2] [lindex $link 3]]
}
close $report
