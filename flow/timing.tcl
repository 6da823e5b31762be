source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
read_db $build_dir/place/$design.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $build_dir/place/timing_$mode.rpt w]
puts $report "mode $mode, slow corner, placement parasitics, ideal clocks"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps" [sta::worst_slack -min]]
puts $report ""
puts $report [format "%9s  %-50s  %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%9.1f  %-50s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build_dir/place/worst_path_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/electrical_$mode.rpt
