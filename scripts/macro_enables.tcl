set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set_thread_count 4

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Cells between the launching register and the macro, in path order
proc describe {path macro} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [file dirname [get_property [get_property $point pin] full_name]]
    if {$inst ne $macro && $inst ne "." && [lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  if {[lindex $cells 0] eq [file dirname $start]} {
    set cells [lrange $cells 1 end]
  }
  set through [lmap cell $cells {format "%s(%s)" $cell [get_property [get_cells $cell] ref_name]}]
  return [format "slack %7.1f ps  from %s  through %d cells: %s" [get_property $path slack] $start \
    [llength $cells] [join $through " "]]
}

# LAYOUT
set final_dir $::env(FINAL_DIR)
set sdc_file $::env(SDC)
foreach file [list $final_dir/towanda_lmc.def $final_dir/towanda_lmc.spef $sdc_file] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final_dir/towanda_lmc.def

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file: $message"
}
read_spef $final_dir/towanda_lmc.spef

# MACRO ENABLES
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  fail "no macro in $final_dir/towanda_lmc.def"
}

set mode [file rootname [file tail $sdc_file]]
set out_dir $::env(OUT_DIR)
set report [open $out_dir/macro_enables_$mode.rpt w]
# The worst path may come from the collar's own steering, so the worst one
# from outside the wrapper is reported beside it.
set missing {}
foreach macro [lsort $macros] {
  set pin [get_pins -quiet $macro/ce_in]
  set paths {}
  if {$pin ne ""} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint]
  }
  if {[llength $paths] == 0} {
    lappend missing $macro
    continue
  }
  set wrapper [file rootname $macro].
  set lines [list [format "ENABLE %-36s worst       %s" $macro [describe [lindex $paths 0] $macro]]]
  foreach path $paths {
    if {![string match $wrapper* [get_full_name [get_property $path startpoint]]]} {
      if {$path ne [lindex $paths 0]} {
        lappend lines [format "ENABLE %-36s functional  %s" $macro [describe $path $macro]]
      }
      break
    }
  }
  # A gated macro's enable also meets its clock gate, which sees the clock
  # earlier than the macro does.
  set gate_pin [get_pins -quiet ${wrapper}u_macro_gate.u_icg/ENA]
  if {$gate_pin ne ""} {
    set gate_paths [find_timing_paths -to $gate_pin -path_delay max]
    if {[llength $gate_paths] == 0} {
      lappend missing "$macro (gate)"
    } else {
      lappend lines [format "ENABLE %-36s gate        %s" $macro [describe [lindex $gate_paths 0] $macro]]
    }
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
}
close $report
if {[llength $missing] > 0} {
  fail "no timed path to ce_in of [join $missing {, }] in mode $mode"
}
report_checks -to [lmap macro $macros {get_pins $macro/ce_in}] -path_delay max -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 1 -group_path_count [llength $macros] >> $out_dir/macro_enables_$mode.rpt
puts "PASS macro enables, mode $mode, [llength $macros] macros"
