set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set_thread_count 4

# ONE CORNER
set corner $::env(CORNER)
set process [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $process] $lib]
}
read_db $::env(FINAL_DIR)/towanda_lmc.odb
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $::env(FINAL_DIR)/towanda_lmc.spef

# INSERTION DELAY
# The mean is midway between early and late at the rising-edge registers,
# which is where the port budgets of the SDC count from.
set report [open $::env(OUT_DIR)/latency_$corner.rpt w]
puts $report "corner $corner, mode func, extracted parasitics, derates of the SDC"
foreach clock {clk s_axi_aclk tap_tck} {
  puts $report [format "%-12s mean arrival %6.1f ps" $clock [mean_clock_arrival $clock]]
}
close $report
report_clock_latency -digits 1 >> $::env(OUT_DIR)/latency_$corner.rpt
report_clock_skew -digits 1 >> $::env(OUT_DIR)/latency_$corner.rpt
puts [exec cat $::env(OUT_DIR)/latency_$corner.rpt]
