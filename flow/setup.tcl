set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set design towanda_lmc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname $flow_dir]/build"}]
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)

set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}

# SCAN TWINS
# A plain flop maps to the scan flop of the same edge, drive and Vt. The Q
# flavours have no scan twin with Q, so they take the QN one and an inverter
# in front of D.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive vt]} {
    return {}
  }
  return [list SDF${edge}x${drive}_ASAP7_75t_$vt [expr {$inverted eq ""}] INVx1_ASAP7_75t_$vt]
}

proc keeps_plain_flop {inst_name} {
  foreach pattern $::unswapped_patterns {
    if {[regexp $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# CONSTRAINTS
# Every object query in the SDC must find something. The queries are wrapped
# while it is read, so that a name that matches nothing stops the stage
# instead of leaving a constraint out with a warning.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ${query}_unchecked
    proc $query {args} [format {
      set found [%s_unchecked {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "%s $args matches nothing"
      }
      return $found
    } $query $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ${query}_unchecked $query
  }
  if {$failed} {
    error $message
  }
}

proc check_constraints {report} {
  check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > $report
  if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
  }
}

proc check_supply_pins {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
}
