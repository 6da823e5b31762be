source [file join [file dirname [info script]] setup.tcl]

# CORNERS
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}

file mkdir $build_dir/route
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_modes $slow_libs $fast_libs
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer

# GLOBAL ROUTE
# M6 is the only horizontal signal layer over the macros, so the upper
# layers keep their whole capacity and the lower ones give up a fifth for
# pin access. With a quarter on M2 to M4 and a tenth above, the channel
# mouths south of the level plane overflowed by 8 gcell edges.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-$signal_top_layer 0.0

proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# Detailed routing starts only from a global route with no overflow, since
# an overflow is congestion that the floorplan or placement has to answer.
proc route_globally {report} {
  global route_overflow_limit
  file delete $report
  global_route -congestion_report_file $report -verbose
  set edges [count_violations $report]
  if {$edges > $route_overflow_limit} {
    error "global route overflows on $edges gcell edges, see $report"
  }
}

route_globally $build_dir/route/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The repairs' edits are routed incrementally on the clean route. A full
# route after them sent other nets round the new buffers and left one edge
# over in the north band above the level plane. Without -allow_congestion
# the incremental update stops the stage on any overflow it cannot remove,
# and the report is read as after a full route.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10
buffer_remaining_ports
detailed_placement
check_placement -verbose
check_port_buffers
set repaired_report $build_dir/route/congestion_repaired.rpt
file delete $repaired_report
global_route -end_incremental -congestion_report_file $repaired_report
if {[count_violations $repaired_report] > $route_overflow_limit} {
  error "repaired global route overflows, see $repaired_report"
}
estimate_parasitics -global_routing
report_modes

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64 -verbose 1
set route_violations [count_violations $build_dir/route/drc.rpt]
if {$route_violations > 0} {
  error "$route_violations detailed routing violations, see $build_dir/route/drc.rpt"
}

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check is kept
# only to stop the stage should a later kit release add them.
set antenna_violations [check_antennas -report_file $build_dir/route/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $build_dir/route/antenna.rpt"
}

# FILL
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
