set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set_thread_count 4

set corner $::env(CORNER)
set mode $::env(MODE)
set final_dir $::env(FINAL_DIR)
set view $::env(VIEWS_DIR)/towanda_lmc_$mode.sdc
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set clocks {clk s_axi_aclk tap_tck}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach file [list $view $final_dir/towanda_lmc.odb $final_dir/towanda_lmc.spef] {
  if {![file exists $file]} {
    puts "FAIL not run: no $file"
    exit 1
  }
}

# REFERENCE PINS OF THE VIEW
# Every port delay of the view is read as text, with its clock and its
# reference pin, in the form that write_sdc gives them.
set references {}
set unreferenced {}
set file [open $view]
while {[gets $file line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    puts "FAIL not run: port delay without a clock in $view: $line"
    exit 1
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict lappend references $clock $pin
  } elseif {[string match "*-reference_pin*" $line]} {
    puts "FAIL not run: unparsed reference pin in $view: $line"
    exit 1
  } else {
    dict incr unreferenced $clock
  }
}
close $file

foreach clock $clocks {
  if {[dict exists $unreferenced $clock]} {
    fail "$view has [dict get $unreferenced $clock] port delays of $clock without a reference pin"
  }
  if {![dict exists $references $clock]} {
    fail "$view names no reference pin for $clock"
    continue
  }
  dict set references $clock [lsort -unique [dict get $references $clock]]
  if {[llength [dict get $references $clock]] > 1} {
    fail "$view names [llength [dict get $references $clock]] reference pins for $clock: [dict get $references $clock]"
  }
}

# ONE CORNER
# The mode's source constraints are read after the SPEF, as the view was
# written, and give the mean arrival.
set process [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $process] $lib]
}
read_db $final_dir/towanda_lmc.odb
set ::clock_tree_built 1
read_spef $final_dir/towanda_lmc.spef
read_sdc $root/constraints/$mode.sdc

# ARRIVALS
# Early and late are the derated arrivals of the rising edge at the pin, and
# the midpoint is set against the mean over the rising-edge registers.
set rows {}
foreach clock $clocks {
  if {![dict exists $references $clock]} {
    continue
  }
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    fail "no rising-edge register of $clock has a propagated arrival"
    continue
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  foreach name [dict get $references $clock] {
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
      fail "reference pin $name of $clock is not in the database"
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $found]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "reference pin $name has no rising arrival of $clock"
      continue
    }
    set early [expr {$early - $rise}]
    set late [expr {$late - $rise}]
    set midpoint [expr {($early + $late) / 2}]
    set difference [expr {abs($midpoint - $mean) < 0.005 ? 0.0 : $midpoint - $mean}]
    lappend rows [format "%-12s %-48s %7.1f %7.1f %8.1f %7.1f %10.2f" \
      $clock $name $early $late $midpoint $mean $difference]
  }
}

set report $out_dir/reference_arrivals_${mode}_$corner.txt
set file [open $report w]
puts $file "corner $corner, mode $mode, $view on $final_dir, ps"
puts $file [format "%-12s %-48s %7s %7s %8s %7s %10s" clock "reference pin" early late midpoint mean difference]
foreach row $rows {
  puts $file $row
}
close $file
puts [exec cat $report]

if {$failures > 0} {
  puts "FAIL $failures item(s) of $mode at $corner"
  exit 1
}
puts "PASS [llength $clocks] reference pins of $mode measured at $corner"
exit 0
