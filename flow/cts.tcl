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

# CLOCK GATE PLACES
# A gate placed beside its enable logic left its registers 70 to 180 ps
# behind its clock pin. Each gate now stands at the middle of what it
# clocks, sized by its load, so that its branch is about as deep as a leaf
# of the free tree. A macro's gate and clock buffer stand at the macro's
# clock pin. A gate drives its registers directly, since a tree behind it
# added a root buffer and a level of its own. With 64 registers an ICGx5
# left 599 clock pins over the 60 ps slew limit at TT, so a gate takes 32.
set gate_fanout 32
set gate_span 30.0

proc gate_sinks {inst} {
  set sinks {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend pending [[$sink findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc place_at_middle {name iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [max 1 [llength $iterms]]
  set x [expr {$x / $count / $::dbu}]
  set y [expr {min($y / $count / $::dbu, double([$::core yMax]) / $::dbu - 2.0)}]
  place_inst -name $name -location [list $x $y] -status PLACED
}

proc max {a b} {
  expr {$a > $b ? $a : $b}
}

# A gate of more than 32 registers, or of registers spread over more than
# 30 um, is copied, one copy for each group of neighbouring registers, all
# on the same enable. Groups are halved across their longer side until each
# is small enough. Spread groups of 18 and 29 registers had left clock pins
# at 69 ps of slew at TT.
proc sink_groups {sinks} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $::gate_fanout && $width + $height <= $::gate_span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]
}
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $inst]
  set count [llength $sinks]
  if {$count > 1} {
    $inst swapMaster $gate_master
  }
  set groups [sink_groups $sinks]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set members [lindex $groups $group]
    if {$group == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy$group]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [[[$inst findITerm GCLK] getNet] getName]_copy$group]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_at_middle [$gate getName] $members
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set driven [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *u_macro_clock_buffer [$driven getName]]} {
        place_at_middle [$driven getName] $members
      }
    }
  }
}

# Buffers that synthesis put behind a gate and that now drive nothing go.
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"
      && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [[$input getFirstOutput] getInst] ne "NULL"
        && [string match ICG* [[[[$input getFirstOutput] getInst] getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}
detailed_placement

# TREES BELOW THE TAPS
# Nets behind the clock gates and the TAP inverter get a tree only if listed.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets s_axi_aclk tap_tck
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[llength [gate_sinks $inst]] > $gate_fanout} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  } elseif {[string match INV* $master] && [[[$inst findITerm A] getNet] getName] eq "tap_tck"} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}

# The leaves aim at 50 ps of slew at the registers at the slow corner; the
# libraries' own aim is 37.5 ps, and clock-pin slew is held to 60 ps at
# typical. The wider aim cuts the tree's buffers and its power
# (runs/power_05.rst). Large buffers stay in the list: with BUFx4 and
# BUFx6f alone, inner nets of 28 leaves reached 145 ps of slew and put the
# port registers 60 ps apart at the slow corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 20 -max_slew 50 -apply_ndr none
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
      } elseif {([is_register $inst] || [[$inst getMaster] isBlock]) && $net ni $leaves} {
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
      if {[get_property $pin is_register_clock]
          || ([get_property $pin direction] eq "input"
              && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]])} {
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

# The path of a net up the tree: each net driven by a buffer is followed by
# the buffer's input net, up to a port's net or a trunk tap's output. Nets
# inside a delay chain are left out, since a gate there would load the chain.
proc tree_path {net} {
  set path [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [string match clk_trunk_* [$driver getName]]} {
      break
    }
    if {[string match clk_tap_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  lmap net $path {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match clk_delay* [[$driver getInst] getName]] ? [continue] : $net}
  }
}

proc net_arrival {net} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin direction] eq "input" && [string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival on [$net getName]"
  }
  tcl::mathfunc::min {*}$arrivals
}

proc gate_registers {inst} {
  register_clock_pins [leaf_nets [[$inst findITerm GCLK] getNet]]
}

# BALANCE
# Delay buffers go in front of a branch until its registers reach the target
# mean arrival. Each step's gain is measured, and the chain ends once what is
# left is under half a step. The first step is taken as the 25 ps that one
# delay buffer added in a trial at the slow corner. A step is taken only
# where it overshoots by less than it would leave short.
proc delay_loads {load_pins measured target cell step} {
  set arrival [mean_late_arrival $measured]
  set count 0
  while {$target - $arrival > 0.6 * $step} {
    insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name clk_delay -net_name clk_delay
    estimate_parasitics -placement
    set next [mean_late_arrival $measured]
    set step [expr {$next - $arrival}]
    set arrival $next
    incr count
  }
  return [list $count $arrival]
}

# FREE BRANCHES
# The registers outside the gates set the target: the latest tap's mean
# arrival.
estimate_parasitics -placement
set branches {}
foreach net $tap_nets {
  set tap [string range [$net getName] 0 end-4]
  lappend branches [list $tap $tap/A [register_clock_pins [leaf_nets $net]]]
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
# The register clock's free registers are brought to the core tree's target
# by one chain at the port, which its gates share.
estimate_parasitics -placement
set register_net [$block findNet s_axi_aclk]
set register_loads {}
set register_free {}
set register_free_loads {}
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  lappend register_loads [$inst getName]/[[$iterm getMTerm] getName]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend register_free_loads [$inst getName]/[[$iterm getMTerm] getName]
    lappend register_free {*}[register_clock_pins [leaf_nets [[$inst findITerm Y] getNet]]]
  }
}
set before [mean_late_arrival $register_free]
lassign [delay_loads $register_loads $register_free $target BUFx2_ASAP7_75t_R 25.0] count after
puts [format "%-32s %5d registers %6.1f -> %6.1f ps, %d delay buffers" s_axi_aclk [llength $register_free] $before $after $count]

# CLOCK GATES
# The tree builder hangs each gate at a leaf, so a gate's registers come
# later than the free ones by the gate's delay. Should some gate be late
# even from the top of its tap, the free registers of every tap and of the
# register tree are first delayed to it by a chain ahead of their own trees.
# A gate that is late then moves up its tree to the lowest net from which
# its registers reach the target, which also leaves its enable as much of
# the cycle as it can, and delay buffers take up the rest.
proc gate_list {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

estimate_parasitics -placement
set gates [gate_list $block]
set gate_margin 5.0
set gate_target $target
set depths {}
foreach inst $gates {
  set measured [gate_registers $inst]
  if {[llength $measured] == 0} {
    error "[$inst getName] drives no register or macro"
  }
  set built [mean_late_arrival $measured]
  set clock_pin [$inst findITerm CLK]
  set depth [expr {$built - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  dict set depths [$inst getName] $depth
  set top [lindex [tree_path [$clock_pin getNet]] end]
  set gate_target [expr {max($gate_target, [net_arrival $top] + $depth + $gate_margin)}]
  puts [format "%-44s %5d registers, built %6.1f ps, %5.1f ps behind its clock pin" \
    [$inst getName] [llength $measured] $built $depth]
}
puts [format "gated tree target %.1f ps" $gate_target]

if {$gate_target > $target + $gate_margin} {
  set target $gate_target
  foreach net $tap_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    set measured [register_clock_pins [leaf_nets $net]]
    set before [mean_late_arrival $measured]
    lassign [delay_loads $loads $measured $target BUFx4_ASAP7_75t_L 25.0] count after
    puts [format "%-32s %5d registers %6.1f -> %6.1f ps, %d delay buffers" [$net getName] [llength $measured] $before $after $count]
  }
  set before [mean_late_arrival $register_free]
  lassign [delay_loads $register_free_loads $register_free $target BUFx2_ASAP7_75t_R 25.0] count after
  puts [format "%-32s %5d registers %6.1f -> %6.1f ps, %d delay buffers" s_axi_aclk [llength $register_free] $before $after $count]
}

estimate_parasitics -placement
set moves {}
foreach inst $gates {
  set clock_pin [$inst findITerm CLK]
  set depth [dict get $depths [$inst getName]]
  if {[mean_late_arrival [gate_registers $inst]] <= $target + $gate_margin} {
    continue
  }
  set path [tree_path [$clock_pin getNet]]
  set chosen [lindex $path end]
  foreach net $path {
    if {[net_arrival $net] + $depth <= $target - $gate_margin} {
      set chosen $net
      break
    }
  }
  if {$chosen ne [$clock_pin getNet]} {
    lappend moves [list $clock_pin $chosen]
  }
}
foreach move $moves {
  lassign $move clock_pin chosen
  $clock_pin disconnect
  $clock_pin connect $chosen
}
puts "[llength $moves] of [llength $gates] gates moved up their trees"

# The delay buffers of a gate stand in front of its clock pin, where one
# step is the same small delay whatever the gate drives.
estimate_parasitics -placement
set late_gates 0
foreach inst $gates {
  set measured [gate_registers $inst]
  set before [mean_late_arrival $measured]
  lassign [delay_loads [$inst getName]/CLK $measured $target BUFx2_ASAP7_75t_L 25.0] count after
  if {abs($after - $target) > 12.5} {
    incr late_gates
  }
  puts [format "%-44s on %-28s %5d registers %6.1f -> %6.1f ps, %d delay buffers" [$inst getName] \
    [[[$inst findITerm CLK] getNet] getName] [llength $measured] $before $after $count]
}
puts [format "%d of %d gates more than 12.5 ps from the target of %.1f ps" $late_gates [llength $gates] $target]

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
