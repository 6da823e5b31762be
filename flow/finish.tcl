source [file join [file dirname [info script]] setup.tcl]

# CORNERS
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}

set final_dir $build_dir/final
file mkdir $final_dir
read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
read_modes $slow_libs $fast_libs
source $platform_dir/setRC.tcl

# CHECKS
check_placement -verbose
check_supply_pins
set antenna_violations [check_antennas -report_file $final_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $final_dir/antenna.rpt"
}
foreach report [list $build_dir/route/drc.rpt $build_dir/eco/drc.rpt] {
  if {[file exists $report] && [file size $report] > 0} {
    error "the router left violations, see $report"
  }
}

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/$design.v
write_sdc -map_hpins $final_dir/$design.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

set report [open $final_dir/timing.rpt w]
puts $report "extracted parasitics, propagated clocks"
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $report [format "%-18s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
}

# PORT BUDGETS
# Worst slack through each interface's ports, setup at the slow corner and
# hold at the fast one, with the port buffers in.
proc interface_ports {patterns direction} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq $direction && [get_name $port] ni {s_axi_aclk s_axi_aresetn}} {
        lappend found $port
      }
    }
  }
  return $found
}

proc port_slack {side ports delay scene} {
  set paths [find_timing_paths $side $ports -path_delay $delay -scene $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return "     -"
  }
  format %7.1f [get_property [lindex $paths 0] slack]
}

puts $report "\ninterface      budget  input setup  input hold  output setup  output hold"
foreach {interface budget patterns} {
  quantizer 450 {q_*}
  coder 400 {ac_*}
  register 1000 {s_axi_*}
  test 8000 {tap_tms tap_tdi tap_tdo}
} {
  set inputs [interface_ports $patterns input]
  set outputs [interface_ports $patterns output]
  puts $report [format "%-12s %6d ps %12s %11s %13s %12s" $interface $budget \
    [port_slack -from $inputs max func_slow] [port_slack -from $inputs min func_fast] \
    [port_slack -to $outputs max func_slow] [port_slack -to $outputs min func_fast]]
}
close $report
# Insertion delay and skew are reported one corner at a time by
# scripts/clock_latency.tcl (make view-latency); with both corners loaded
# here the reports would mix them and not say which corner a figure is from.
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $final_dir/setup.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} > $final_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical.rpt
report_design_area
