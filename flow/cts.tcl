source [file join [file dirname [info script]] setup.tcl]

# CORNERS
# Hold is repaired at the fast corner as well, so the fast libraries join the
# slow ones that setup.tcl read and each set gets a scene of its own.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}

file mkdir $build_dir/cts
read_db $build_dir/place/$design.odb
read_constraints $sdc_file
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$signal_top_layer -clock M5-$signal_top_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins are taken off the
# net here and joined to the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CORE CLOCK TRUNK
# The trunk runs along the band between the macros and the north edge. It is
# a binary tree laid out in x only, so every tap sees the same three wire
# spans (a quarter, an eighth and a sixteenth of the width) and the same
# buffers. Each tap drives the registers of one eighth of the strip.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_y [expr {double([$core yMax]) / $dbu - 7.0}]
set tap_count 8

proc trunk_buffer {name x input_net} {
  global trunk_cell trunk_y block
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  place_inst -name $name -location [list $x $trunk_y] -status PLACED
  return $output_net
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set level_nets [list [trunk_buffer clk_trunk_root [expr {$core_left + $core_width / 2}] $clock_net]]
for {set level 1} {$level <= 3} {incr level} {
  set next_nets {}
  set span [expr {$core_width / (1 << ($level + 1))}]
  foreach net $level_nets {
    set driver_x [expr {double([lindex [[[lindex [$net getITerms] 0] getInst] getLocation] 0]) / $dbu}]
    if {$level == 3} {
      set prefix clk_tap
    } else {
      set prefix clk_trunk_$level
    }
    foreach side {-1 1} {
      set index [llength $next_nets]
      lappend next_nets [trunk_buffer ${prefix}_$index [expr {$driver_x + $side * $span}] $net]
    }
  }
  set level_nets $next_nets
}
set tap_nets $level_nets

foreach sink $sinks {
  set x [expr {double([lindex [[$sink getInst] getLocation] 0]) / $dbu}]
  set tap [expr {min($tap_count - 1, max(0, int(($x - $core_left) / $core_width * $tap_count)))}]
  $sink disconnect
  $sink connect [lindex $tap_nets $tap]
}

create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# TREES BELOW THE TAPS
# Nets behind the clock gates and the TAP inverter get a tree only if listed.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets s_axi_aclk tap_tck
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match INV* $master] && [[[$inst findITerm A] getNet] getName] eq "tap_tck"} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 20 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF NETS
# The tree below each tap is walked through its buffers down to the nets
# that reach register clock pins.
proc is_register {inst} {
  regexp {^S?DF} [[$inst getMaster] getName]
}

proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

proc register_clock_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / max(1, [llength $pins])}
}

# The tree root of a net is the first net up the buffers that a trunk tap or
# a port drives.
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [lsearch -inline -all [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ?*]
    if {[string match clk_tap_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# CLOCK GATES
# Gated branches are not balanced against the free ones, so each gate moves
# up to the root of its tree, where its own delay and the buffer behind it
# stand for the levels that the free branches have.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set root [tree_root [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $root
    puts "[$inst getName] on [$root getName]"
  }
}

# BALANCE
# Delay buffers go in front of a branch until its registers reach the latest
# branch's mean arrival. Each step's gain is measured, and the chain ends once
# what is left is under half a step. The first step is taken as the 25 ps
# that one delay buffer added in a trial at the slow corner.
proc delay_loads {load_pins measured target cell step} {
  set arrival [mean_late_arrival $measured]
  set count 0
  while {$target - $arrival > $step / 2} {
    insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name clk_delay -net_name clk_delay
    estimate_parasitics -placement
    set next [mean_late_arrival $measured]
    set step [expr {$next - $arrival}]
    set arrival $next
    incr count
  }
  return [list $count $arrival]
}

proc gate_registers {inst} {
  register_clock_pins [leaf_nets [[$inst findITerm GCLK] getNet]]
}

estimate_parasitics -placement
set branches {}
foreach net $tap_nets {
  set tap [string range [$net getName] 0 end-4]
  lappend branches [list $tap $tap/A [register_clock_pins [leaf_nets $net]]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] in $tap_nets} {
    lappend branches [list [$inst getName] [$inst getName]/CLK [gate_registers $inst]]
  }
}

set target 0.0
foreach branch $branches {
  set target [expr {max($target, [mean_late_arrival [lindex $branch 2]])}]
}
puts [format "core tree target %.1f ps" $target]
foreach branch $branches {
  lassign $branch name load_pin measured
  set before [mean_late_arrival $measured]
  lassign [delay_loads $load_pin $measured $target BUFx4_ASAP7_75t_L 25.0] count after
  puts [format "%-32s %5d registers %6.1f -> %6.1f ps, %d delay buffers" $name [llength $measured] $before $after $count]
}

# Each tap buffer then takes the size that brings its registers nearest to
# the target, which trims what the delay buffers leave.
set tap_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach branch $branches {
  lassign $branch name load_pin measured
  if {![string match clk_tap_* $name]} {
    continue
  }
  set best {}
  foreach size $tap_sizes {
    replace_cell $name $size
    estimate_parasitics -placement
    set error [expr {abs([mean_late_arrival $measured] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $size $error]
    }
  }
  replace_cell $name [lindex $best 0]
  puts [format "%-32s %s, %.1f ps from the target" $name {*}$best]
}

# REGISTER CLOCK
# The register clock is brought to the core tree's latency by one chain that
# both of its branches share, the gated and the free, and the earlier branch
# then gets a short chain of its own.
set register_net [$block findNet s_axi_aclk]
set register_branches {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set measured [gate_registers $inst]
  } else {
    set measured [register_clock_pins [leaf_nets [[$inst findITerm Y] getNet]]]
  }
  lappend register_branches [list [$inst getName]/[[$iterm getMTerm] getName] $measured]
}
set latest {}
foreach branch $register_branches {
  if {$latest eq "" || [mean_late_arrival [lindex $branch 1]] > [mean_late_arrival [lindex $latest 1]]} {
    set latest $branch
  }
}
set before [mean_late_arrival [lindex $latest 1]]
lassign [delay_loads [lmap branch $register_branches {lindex $branch 0}] [lindex $latest 1] $target BUFx2_ASAP7_75t_R 25.0] count after
puts [format "%-32s %5d registers %6.1f -> %6.1f ps, %d delay buffers" s_axi_aclk [llength [lindex $latest 1]] $before $after $count]
foreach branch $register_branches {
  if {$branch ne $latest} {
    lassign $branch load_pin measured
    set before [mean_late_arrival $measured]
    lassign [delay_loads $load_pin $measured $target BUFx4_ASAP7_75t_L 25.0] count after
    puts [format "%-32s %5d registers %6.1f -> %6.1f ps, %d delay buffers" $load_pin [llength $measured] $before $after $count]
  }
}

# SRAMS ON THE REGISTER TREE
# Each macro takes the leaf net of the core tree whose driver is nearest to
# its clock pin.
set core_leaves [concat {*}[lmap net $tap_nets {leaf_nets $net}]]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach net $core_leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  $pin connect [lindex $best 0]
  puts [format "%s clock on %s, %.1f um from its driver" [[$pin getInst] getName] \
    [[lindex $best 0] getName] [expr {[lindex $best 1] / $dbu}]]
}

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it stands.
set ::clock_tree_built 1
read_modes $slow_libs $fast_libs
estimate_parasitics -placement
puts "before repair"
report_modes
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 15
buffer_remaining_ports
detailed_placement
check_placement -verbose
check_port_buffers
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
puts "after repair"
report_modes
report_design_area
# No insertion-delay or skew report here: with both corners loaded they
# would mix them (see scripts/clock_latency.tcl for one corner at a time).
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build_dir/cts/setup.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} > $build_dir/cts/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/cts/$design.odb
