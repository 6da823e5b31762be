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
proc read_constraints {file {mode ""}} {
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
  if {$mode eq ""} {
    set failed [catch {read_sdc $file} message]
  } else {
    set failed [catch {read_sdc -mode $mode $file} message]
  }
  foreach query $queries {
    rename $query {}
    rename ${query}_unchecked $query
  }
  if {$failed} {
    error $message
  }
}

# MODES
# Repairs after the clock tree see every mode at both corners, so that shift
# paths and scan ports get hold repair as well as the functional paths.
set modes {func mbist scan_shift scan_capture}
set constraints_dir [file join [file dirname $flow_dir] constraints]

proc read_modes {slow_libs fast_libs} {
  foreach mode $::modes {
    read_constraints $::constraints_dir/$mode.sdc $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set_mode func
}

proc report_modes {} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "SLACK %-20s setup %7.1f ps  hold %7.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
  }
}

proc check_constraints {report} {
  check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > $report
  if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
  }
}

# PORT BUFFERS
# Every port that switches meets a buffer beside its pin. The clock ports
# drive the tree's root buffers, which the tree stage puts in. Repairs take
# out a buffer on a net that a mode holds constant (the scan enable), so each
# stage puts back what its repairs removed before it legalizes.
set clock_ports {clk s_axi_aclk tap_tck}
set port_buffer_cell BUFx4_ASAP7_75t_R

proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $::clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -glob $masters TIE*] >= 0} {
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [lindex $masters 0]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc buffer_remaining_ports {} {
  foreach bterm [unbuffered_ports] {
    if {[$bterm getIoType] eq "INPUT"} {
      regsub -all {\W} [$bterm getName] _ name
      insert_buffer -buffer_cell $::port_buffer_cell -net [$bterm getName] -buffer_name port_buffer_$name
      puts "port buffer added on [$bterm getName]"
    }
  }
}

proc check_port_buffers {} {
  set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
  if {[llength $unbuffered] > 0} {
    error "ports without a buffer: $unbuffered"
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
