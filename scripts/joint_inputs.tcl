set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set step $::env(STEP)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# JOINT VIEW
# The Liberty view is written as flow/views.tcl writes it, but without the
# timer settings of the views, so that inputs of a gate that carry one signal
# count as switching together, as in the router's default.
if {$step eq "write"} {
  set final_dir $::env(FINAL_DIR)
  foreach file [list $final_dir/towanda_lmc.odb $final_dir/towanda_lmc.spef] {
    if {![file exists $file]} {
      puts "FAIL not run: no $file"
      exit 1
    }
  }
  set_thread_count 4
  set process [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ $process] $lib]
  }
  read_db $final_dir/towanda_lmc.odb
  set ::clock_tree_built 1

  # Ports without the driving cell
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
  read_sdc $root/constraints/func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_unused set_driving_cell
  read_spef $final_dir/towanda_lmc.spef

  set lib $out_dir/towanda_lmc_${corner}_joint.lib
  write_timing_model -library_name towanda_lmc_${corner}_joint -cell_name towanda_lmc $lib
  puts "joint view of $corner in $lib"
  exit 0
}

# COMPARISON
# The flat figures and the two model tables of scripts/check_views.tcl, one
# for the view as shipped and one for the joint view, are joined and ranked
# by the joint view's difference from the flat netlist.
proc read_flat {path} {
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[catch {llength $line} count] || $count != 2 || [llength [lindex $line 0]] != 2} {
      puts "FAIL not run: unparsed line in $path: $line"
      exit 1
    }
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $figures
}

proc read_model {path flat} {
  set figures {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      puts "FAIL not run: unparsed line in $path: $line"
      exit 1
    }
    lassign $line port check expected model
    set key "$port $check"
    if {![dict exists $flat $key]} {
      puts "FAIL not run: $key of $path is not among the flat figures"
      exit 1
    }
    if {$expected eq "-" && $model eq "-" && [dict get $flat $key] eq ""} {
      dict set figures $key {}
    } elseif {[string is double -strict $model] && [string is double -strict $expected] \
        && abs($expected - [dict get $flat $key]) < 0.005} {
      dict set figures $key $model
    } else {
      puts "FAIL not run: $key reads flat '$expected', model '$model' in $path, flat '[dict get $flat $key]'"
      exit 1
    }
  }
  close $file
  if {[dict size $figures] != [dict size $flat]} {
    puts "FAIL not run: $path holds [dict size $figures] of the [dict size $flat] flat figures"
    exit 1
  }
  return $figures
}

if {$step eq "compare"} {
  foreach name {FLAT VIEW_TABLE JOINT_TABLE} {
    if {![file exists $::env($name)]} {
      puts "FAIL not run: no $::env($name)"
      exit 1
    }
  }
  set flat [read_flat $::env(FLAT)]
  if {[dict size $flat] == 0} {
    puts "FAIL not run: no flat figures in $::env(FLAT)"
    exit 1
  }
  set view [read_model $::env(VIEW_TABLE) $flat]
  set joint [read_model $::env(JOINT_TABLE) $flat]

  set rows {}
  set blank {}
  dict for {key expected} $flat {
    if {$expected eq ""} {
      lappend blank [format "%-22s %-6s %10s %10s %10s %8s" {*}$key - - - -]
      continue
    }
    set difference [expr {[dict get $joint $key] - $expected}]
    lappend rows [list $key $expected [dict get $view $key] [dict get $joint $key] $difference [expr {abs($difference)}]]
  }
  if {[llength $rows] == 0} {
    puts "FAIL not run: every flat figure of $::env(FLAT) is blank"
    exit 1
  }
  set rows [lsort -real -decreasing -index end $rows]

  set report $out_dir/joint_inputs_$corner.txt
  set file [open $report w]
  puts $file "corner $corner, ps, ranked by joint minus flat"
  puts $file [format "%-22s %-6s %10s %10s %10s %8s" port check flat view joint diff]
  foreach row $rows {
    lassign $row key expected shipped counted difference
    puts $file [format "%-22s %-6s %10.2f %10.2f %10.2f %8.2f" {*}$key $expected $shipped $counted $difference]
  }
  if {[llength $blank] > 0} {
    puts $file [join $blank "\n"]
  }
  close $file
  puts [exec head -n 12 $report]
  set worst [lindex $rows 0]
  puts [format "PASS %d port figures compared at %s, largest joint difference %.2f ps on %s" \
    [dict size $flat] $corner [lindex $worst 4] [lindex $worst 0]]
  exit 0
}

puts "FAIL unknown step $step"
exit 1
