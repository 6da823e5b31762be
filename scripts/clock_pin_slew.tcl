set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set_thread_count 4

# TYPICAL CORNER
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $::env(FINAL_DIR)/towanda_lmc.odb
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $::env(FINAL_DIR)/towanda_lmc.spef

# REGISTER CLOCK PINS
set limit 60.0
set worst 0.0
set worst_pin {}
set over 0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  incr count
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "FAIL no register clock pin with a slew"
  exit 1
}
puts [format "clock-pin slew at TT, flow SPEF: worst %.1f ps at %s, %d of %d pins over %.0f ps" $worst $worst_pin $over $count $limit]
