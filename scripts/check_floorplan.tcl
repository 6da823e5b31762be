set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl
set frozen_width $core_width
set frozen_height $core_height

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "PASS $message"
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# FLOW SETTINGS AGAINST THE LIMITS
set limits [open $root/signoff/towanda_lmc.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> limit_signal_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer]} {
  fail "the limits give no routing layers"
  set limit_signal_layer none
  set limit_supply_layer none
}
if {$signal_top_layer ne $limit_signal_layer || $supply_top_layer ne $limit_supply_layer} {
  fail "flow routes signals to $signal_top_layer and supply to $supply_top_layer, limits say $limit_signal_layer and $limit_supply_layer"
} else {
  pass "flow layers match the limits: signals to $signal_top_layer, supply to $supply_top_layer"
}
foreach orientation $allowed_orientations {
  if {$orientation ni {R0 MY R180}} {
    fail "flow allows macro orientation $orientation"
  }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE AND UTILIZATION
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001 ||
    abs($die_width - $frozen_width - 2 * $core_margin) > 0.001 || abs($die_height - $frozen_height - 2 * $core_margin) > 0.001} {
  fail [format "outline moved: core %.3f x %.3f um, die %.3f x %.3f um, frozen core %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height $frozen_width $frozen_height]
} else {
  pass [format "frozen outline: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < [lindex $aspect_band 0] || $aspect > [lindex $aspect_band 1]} {
  fail [format "core aspect %.2f outside %s" $aspect $aspect_band]
} else {
  pass [format "core %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect]
}

set macros {}
set cells {}
set used_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  } else {
    lappend cells $inst
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used_area / ($core_width * $core_height)}]
if {$utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1]} {
  fail [format "utilization %.1f%% outside %s" [expr {100 * $utilization}] $utilization_band]
} else {
  pass [format "utilization %.1f%% against %.0f%% at the freeze (cells, taps and macros over the core), standard cells %.1f%% of the core" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $cell_area / ($core_width * $core_height)}]]
}

# MACROS
set orient_names {R0 R0 MY MY R90 R90 R180 R180 R270 R270 MX MX MXR90 MXR90 MYR90 MYR90}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni $allowed_orientations} {
    fail "macro $name is turned $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[um [$box getDY]] > $core_height / 2} {
    set south [um [expr {[$box yMin] - [$core yMin]}]]
    set north [um [expr {[$core yMax] - [$box yMax]}]]
    if {min($south, $north) < $macro_edge_margin - 0.05 || min($south, $north) > $macro_edge_margin + 0.5} {
      fail [format "macro %s stands %.2f um from the south edge and %.2f um from the north" $name $south $north]
    }
  }

  # The pin face is west for R0 and east for MY and R180. Its channel runs to the
  # next macro that shares some of its height, or to the core edge.
  set pins_east [expr {$orientation in {MY R180}}]
  set channel [expr {$pins_east ? [um [expr {[$core xMax] - [$box xMax]}]] : [um [expr {[$box xMin] - [$core xMin]}]]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      fail "macro $name overlaps [$other getName]"
    }
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
    }
    if {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
    }
  }
  set least_channel [expr {min($plane_channel, $output_channel) - 0.5}]
  if {$channel < $least_channel} {
    fail [format "macro %s has %.2f um in front of its pins, less than %.1f" $name $channel $least_channel]
  } else {
    pass [format "macro %s %s, %.1f um channel at its pins" $name $orientation $channel]
  }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $macro_halo um of a macro"
}

# PINS
set signal_top [[$tech findLayer $signal_top_layer] getRoutingLevel]
set supply_top [[$tech findLayer $supply_top_layer] getRoutingLevel]
set die_width [um [$die dx]]
set middle [expr {$die_width / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted {}
  dict for {group pattern} $pin_edges {
    if {[regexp $pattern $name]} {
      set wanted $group
      break
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {$wanted eq {} || [llength $pins] == 0} {
    fail "port $name has no edge or no pin"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        fail "port $name is on [[$box getTechLayer] getName]"
        incr misplaced
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set edge none
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      }
      set good [switch $wanted {
        west {expr {$edge eq "west"}}
        east {expr {$edge eq "east"}}
        north_west {expr {$edge eq "north" && $x <= $north_west_share * $die_width}}
        north_mid {expr {$edge eq "north" && abs($x - $middle) <= $clock_pin_span / 2}}
      }]
      if {!$good} {
        fail [format "port %s is on the %s edge at x %.2f um, wanted %s" $name $edge $x $wanted]
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their edges, on $signal_top_layer or below"
}

# ROUTING LAYERS
# Signal wires above the top layer are judged by the sign-off routing check
# on the routed database, so only the supply layers are read here.
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
foreach layer_name $supply_layers {
  if {[[$tech findLayer $layer_name] getRoutingLevel] > $supply_top} {
    fail "supply wires on $layer_name"
  }
}
foreach layer_name {M8 M9} {
  if {$layer_name ni $supply_layers} {
    fail "no supply mesh on $layer_name"
  }
}
pass "supply on [join $supply_layers {, }]"

# SPARES
# Every cluster holds the cells that the flow settings give, the gates' inputs
# are on the cluster's tie cells (the flop's clock on the core clock), and
# every register lies within the plan's reach of a cluster's centre.
set spare_pattern {^spare_c(\d+)_([a-z0-9]+)_(\d+)$}
set spare_kinds [dict create]
set spare_per_cluster 0
foreach {kind master_name count cluster_row} $spare_cluster {
  dict set spare_kinds $kind [list $master_name $count]
  incr spare_per_cluster $count
}
set clusters [dict create]
set spare_counts [dict create]
set spare_faults 0
set spare_cell_faults 0
proc spare_fail {message {per_cell 0}} {
  incr ::spare_faults
  if {$per_cell} {
    incr ::spare_cell_faults
    if {$::spare_cell_faults > 10} {
      return
    }
  }
  fail $message
}
foreach inst $cells {
  set name [$inst getName]
  if {![regexp $spare_pattern $name -> cluster kind index]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![dict exists $spare_kinds $kind] || [lindex [dict get $spare_kinds $kind] 0] ne $master_name} {
    spare_fail "spare $name is $master_name, not a cell of the cluster" 1
    continue
  }
  dict incr spare_counts $kind
  dict lappend clusters $cluster $inst
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      spare_fail "spare $name input [[$term getMTerm] getName] floats" 1
      continue
    }
    if {$kind eq "dff" && [[$term getMTerm] getName] eq "CLK"} {
      if {[llength [$net getBTerms]] == 0 && ![string match clk* [$net getName]]} {
        spare_fail "spare flop $name is clocked from [$net getName]" 1
      }
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]] &&
          [regexp "^spare_c${cluster}_tie" [[$other getInst] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      spare_fail "spare $name input [[$term getMTerm] getName] is not on its cluster's tie cell" 1
    }
  }
}
set centres {}
dict for {cluster members} $clusters {
  if {[llength $members] != $spare_per_cluster} {
    spare_fail "spare cluster $cluster has [llength $members] cells, not $spare_per_cluster"
  }
  set x0 {}
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set cluster_count [dict size $clusters]
if {$cluster_count != $spare_clusters} {
  spare_fail "$cluster_count spare clusters, the plan gives $spare_clusters"
}
set counts {}
dict for {kind entry} $spare_kinds {
  set found [expr {[dict exists $spare_counts $kind] ? [dict get $spare_counts $kind] : 0}]
  lappend counts "$found $kind ([lindex $entry 0])"
  if {$found != [lindex $entry 1] * $spare_clusters} {
    spare_fail "$found spare $kind cells, the plan gives [expr {[lindex $entry 1] * $spare_clusters}]"
  }
}
puts "spare cells by kind: [join $counts {, }]"

set farthest 0.0
set farthest_name none
set beyond 0
set registers 0
foreach inst $cells {
  set name [$inst getName]
  if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]] || [regexp $spare_pattern $name]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach centre $centres {
    set distance [um [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq {}} {
    break
  }
  if {$nearest > $spare_reach} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}
if {[llength $centres] == 0} {
  spare_fail "no spare cluster"
} elseif {$beyond > 0} {
  spare_fail [format "%d of %d registers lie farther than %.1f um from a spare cluster, the farthest %s at %.1f um" \
    $beyond $registers $spare_reach $farthest_name $farthest]
}
if {$spare_faults == 0} {
  pass [format "%d spare clusters of %d cells; every one of %d registers within %.1f um of a cluster (Manhattan), the farthest %s at %.1f um" \
    $cluster_count $spare_per_cluster $registers $spare_reach $farthest_name $farthest]
}

# SCAN
proc kept_plain {name} {
  foreach pattern $::unswapped_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp $spare_pattern $name]} {
    continue
  } elseif {[string match SDF* $master_name]} {
    if {[kept_plain $name]} {
      fail "$name is a scan flop but must stay out of the chains"
    }
    lappend scan_flops $inst
  } elseif {[string match DFF* $master_name]} {
    if {![kept_plain $name]} {
      fail "$name ($master_name) is not a scan flop"
    }
    incr plain_flops
  }
}

# A scan enable or chain link may pass through buffers, inverters and lockup
# latches on its way.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin $other]
    }
  }
  return {}
}
proc trace_back {iterm} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $iterm]
    if {[lindex $driver 0] ne "pin"} {
      return [concat $driver [expr {$inversions % 2}]]
    }
    set pin [lindex $driver 1]
    set inst [$pin getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV|DLL)} $master_name -> kind]} {
      if {$kind in {CKINV INV}} {
        incr inversions
      }
      set iterm [$inst findITerm [expr {$kind eq "DLL" ? "D" : "A"}]]
      continue
    }
    return [concat $driver [expr {$inversions % 2}]]
  }
  return {}
}

set enable_faults 0
set stitched 0
set previous [dict create]
foreach inst $scan_flops {
  set enable [trace_back [$inst findITerm SE]]
  if {$enable ne [list port $scan_enable_port 0]} {
    incr enable_faults
    if {$enable_faults <= 5} {
      fail "[$inst getName] SE is not driven from $scan_enable_port"
    }
  }
  set source [trace_back [$inst findITerm SI]]
  if {[lindex $source 0] eq "pin" && [[[lindex $source 1] getInst] getName] eq [$inst getName]} {
    continue
  }
  if {$source eq {}} {
    fail "[$inst getName] SI floats"
    continue
  }
  incr stitched
  dict set previous [$inst getName] $source
}
if {$enable_faults == 0} {
  pass "[llength $scan_flops] scan flops, $plain_flops plain flops kept out, every SE from $scan_enable_port"
}

if {$stitched == 0} {
  pass "chains not stitched yet: every SI loops to its own flop"
} else {
  set following [dict create]
  set heads {}
  foreach inst $scan_flops {
    set name [$inst getName]
    if {![dict exists $previous $name]} {
      fail "$name is left out of the stitched chains"
      continue
    }
    set source [dict get $previous $name]
    if {[lindex $source 0] eq "port"} {
      lappend heads $name
    } else {
      dict set following [[[lindex $source 1] getInst] getName] $name
    }
  }
  set lengths {0}
  foreach head $heads {
    set length 1
    set current $head
    while {[dict exists $following $current] && $length <= [llength $scan_flops]} {
      set current [dict get $following $current]
      incr length
    }
    lappend lengths $length
  }
  set lengths [lrange $lengths [expr {[llength $lengths] > 1}] end]
  set heads [llength $heads]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$heads != $scan_chains} {
    fail "$heads chains start at a scan input, expected $scan_chains"
  }
  if {$longest - $shortest > max(1, $chain_balance * $longest)} {
    fail "chain lengths run from $shortest to $longest"
  } else {
    pass "$heads chains of $shortest to $longest flops"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
exit 0
