source [file join [file dirname [info script]] setup.tcl]

file mkdir $build_dir/place
read_db $build_dir/floorplan/${design}_pdn.odb
read_constraints $sdc_file
check_constraints $build_dir/place/constraint_gaps.rpt
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$signal_top_layer -clock M2-$signal_top_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement

# SCAN CHAIN BRANCHES
mend_chain_branches
detailed_placement
check_chain_branches
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
