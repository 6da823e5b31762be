set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK BRANCHES
# A flop's clock is traced back through buffers and clock gates to its port.
# The clock tree stage roots the core trunk at the middle of the core and
# gives each half of the strip its own first-level branch, by the x of each
# sink, so the same rule decides the branch here.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_port {iterm} {
  for {set step 0} {$step < 16} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$driver findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

set trunk_split [expr {([$core xMin] + [$core xMax]) / 2}]

proc clock_branch {inst} {
  set port [clock_port [$inst findITerm CLK]]
  if {$port ne "clk"} {
    return $port
  }
  return [expr {[lindex [$inst getLocation] 0] < $::trunk_split ? "clk_west" : "clk_east"}]
}

proc flop_entry {inst} {
  lassign [$inst getLocation] x y
  return [list $inst $x $y [clock_branch $inst]]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match SDFL* $master_name]} {
    error "$name is a falling-edge scan flop, which no chain may hold"
  }
  if {[keeps_plain_flop $name]} {
    error "$name must stay out of the chains"
  }
  set entry [flop_entry $inst]
  if {[lindex $entry 3] ni {clk_west clk_east s_axi_aclk}} {
    error "$name is clocked from '[lindex $entry 3]', not from clk or s_axi_aclk"
  }
  lappend flops $entry
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# SLICES
# The flops are cut into consecutive slices of the strip in x order, the
# first chains taking one flop more than the rest.
set flops [lsort -integer -index 1 $flops]
set base_length [expr {$flop_count / $scan_chains}]
set longer_chains [expr {$flop_count % $scan_chains}]
set slices {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains)}]
  lappend slices [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# ORDER
# Inside a slice the flops of each clock branch are walked together, so that
# a chain changes branch at most once per branch it holds. Each group is
# walked in bands of 3 um, north and south in turn, from west to east.
set band_width [expr {round(3.0 * $dbu)}]

proc band_order {group} {
  set west [tcl::mathfunc::min {*}[lmap flop $group {lindex $flop 1}]]
  set bands [dict create]
  foreach flop $group {
    dict lappend bands [expr {([lindex $flop 1] - $west) / $::band_width}] $flop
  }
  set ordered {}
  set southward 0
  foreach band [lsort -integer [dict keys $bands]] {
    set in_band [lsort -integer -index 2 [dict get $bands $band]]
    if {$southward} {
      set in_band [lreverse $in_band]
    }
    lappend ordered {*}$in_band
    set southward [expr {!$southward}]
  }
  return $ordered
}

proc chain_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set group_list {}
  dict for {branch group} $groups {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double([llength $group])}]
    lappend group_list [list $mean_x $group]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $group_list] {
    lappend ordered {*}[band_order [lindex $entry 1]]
  }
  return $ordered
}

# STITCH
# Every link runs from QN to SI, so the data inverts at each flop. Where the
# chain changes clock branch, a latch open while the clock is low holds the
# last flop's bit for half a cycle, to cover the skew between the branches.
# The latch takes the clock net of the flop before it and stands on it, so
# that it joins the same branch of the tree.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set chain_elements [dict create]

proc stitch_chain {chain ordered input_net output_pin} {
  global block latch_master chain_elements
  if {[dict exists $chain_elements $chain]} {
    foreach inst [dict get $chain_elements $chain] {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch_net [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $latch_net
      }
    }
  }

  set previous_net $input_net
  set previous {}
  set elements {}
  set latches 0
  foreach flop $ordered {
    lassign $flop inst x y branch
    if {$previous ne {} && [lindex $previous 3] ne $branch} {
      set latch_name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set latch_net [odb::dbNet_create $block ${latch_name}_out]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [lindex $previous 1] [lindex $previous 2]
      $latch setPlacementStatus PLACED
      lappend elements $latch
      set previous_net $latch_net
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous $flop
    lappend elements $inst
  }
  $output_pin disconnect
  $output_pin connect $previous_net
  dict set chain_elements $chain $elements
}

# The RTL drives each scan output through a buffer from a tie cell. The
# buffer is moved to the chain's last flop and fed from it, so the long
# wire to the port hangs on the buffer and not on the flop's own net.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] has no net"
  }
  set port_buffer [net_driver $output_net]
  if {$port_buffer eq {} || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_cell [net_driver [[$port_buffer findITerm A] getNet]]
  if {$tie_cell eq {} || ![string match TIELO* [[$tie_cell getMaster] getName]]} {
    error "the buffer on scan_out\[$chain\] is not fed from a tie cell"
  }

  set ordered [chain_order [lindex $slices $chain]]
  stitch_chain $chain $ordered $input_net [$port_buffer findITerm A]
  lassign [lindex $ordered end] last x y
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
}

# RECORD
proc chain_record {} {
  global build_dir scan_chains chain_elements dbu
  file mkdir $build_dir/scan
  set record [open $build_dir/scan/chains.txt w]
  puts $record "# chain, scan input, scan output, flops, lockup latches, output inverted, then the chain"
  puts $record "# from input to output: ~NAME a scan flop (QN to the next SI, inverts), +NAME a lockup latch"
  set latch_total 0
  set link_total 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set names {}
    set latches 0
    set link_length 0
    set previous {}
    foreach inst [dict get $chain_elements $chain] {
      lassign [$inst getLocation] x y
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend names "+[$inst getName]"
        incr latches
        continue
      }
      lappend names "~[$inst getName]"
      if {$previous ne {}} {
        incr link_length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      } else {
        set first_x $x
      }
      set previous [list $x $y]
    }
    set length [expr {[llength $names] - $latches}]
    puts $record "$chain scan_in\[$chain\] scan_out\[$chain\] $length $latches [expr {$length % 2}] [join $names]"
    puts [format "SCAN chain %2d: %d flops, %d lockup latches, x %.1f to %.1f um, links %.0f um" \
      $chain $length $latches [expr {double($first_x) / $dbu}] [expr {double([lindex $previous 0]) / $dbu}] \
      [expr {double($link_length) / $dbu}]]
    incr latch_total $latches
    incr link_total $link_length
  }
  close $record
  puts [format "SCAN %d lockup latches, %.0f um of links" $latch_total [expr {double($link_total) / $dbu}]]
}

chain_record
puts [format "SCAN %d flops in %d chains of %d to %d" $flop_count $scan_chains $base_length \
  [expr {$base_length + ($longer_chains > 0)}]]

# BRANCHES AFTER LEGALIZATION
# Legalization moves some flops next to the middle of the core across it.
# After detailed placement every link is checked again by the final x, and
# a chain with a link between two branches and no latch on it is walked
# and stitched again. A latch must also stay on its own flop's branch.
proc branch_faults {chain} {
  set faults 0
  set previous {}
  foreach inst [dict get $::chain_elements $chain] {
    if {$previous ne {} && ![string match DLL* [[$previous getMaster] getName]] &&
        [clock_branch $previous] ne [clock_branch $inst]} {
      incr faults
    }
    set previous $inst
  }
  return $faults
}

proc mend_chain_branches {} {
  global block scan_chains chain_elements
  set mended 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set faults [branch_faults $chain]
    if {$faults == 0} {
      continue
    }
    set flops {}
    foreach inst [dict get $chain_elements $chain] {
      if {![string match DLL* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set input_net [[[lindex $flops 0] findITerm SI] getNet]

    # Repair may have buffered the port wires, so the output is traced back
    # from the port to the pin on the last flop's own net. The trace stops
    # at a net that also feeds logic, since a repair buffer of the last
    # flop's output may serve the chain and the design at once, and moving
    # that buffer's input would hand the design another flop. The buffers
    # at both ends of the chain follow its new first and last flops.
    set tail_net [[[lindex $flops end] findITerm QN] getNet]
    set output_pin [$block findBTerm "scan_out\[$chain\]"]
    set output_buffer {}
    while {[$output_pin getNet] ne $tail_net} {
      set net [$output_pin getNet]
      set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]}]
      if {$loads > 1} {
        break
      }
      set output_buffer [net_driver $net]
      if {$output_buffer eq {} || ![regexp {^(BUF|INV)} [[$output_buffer getMaster] getName]]} {
        error "scan_out\[$chain\] no longer leads back to its chain"
      }
      set output_pin [$output_buffer findITerm A]
    }
    set input_buffer [net_driver $input_net]

    set ordered [chain_order [lmap inst $flops {flop_entry $inst}]]
    stitch_chain $chain $ordered $input_net $output_pin
    foreach buffer [list $input_buffer $output_buffer] position {0 end} {
      if {$buffer ne {}} {
        lassign [lindex $ordered $position] flop x y
        $buffer setLocation $x $y
      }
    }
    puts "SCAN chain $chain stitched again: $faults links crossed a branch without a latch"
    incr mended
  }
  if {$mended > 0} {
    chain_record
  }
}

# A link that legalizing moved across the middle after the chain was
# stitched again gets a latch of its own at the scan input of its second
# flop, on the first flop's clock net and place, rather than another
# stitch, which would move other flops again.
proc latch_crossing_links {} {
  global block latch_master chain_elements scan_chains
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    set previous {}
    foreach inst [dict get $chain_elements $chain] {
      if {$previous ne {} && ![string match DLL* [[$previous getMaster] getName]] &&
          [clock_branch $previous] ne [clock_branch $inst] && [string match DLL* [[$inst getMaster] getName]]} {
        # A latch that legalizing moved away from its flop goes back beside it.
        lassign [$previous getLocation] x y
        $inst setLocation $x $y
        puts "SCAN chain $chain: latch [$inst getName] back beside [$previous getName]"
      } elseif {$previous ne {} && ![string match DLL* [[$previous getMaster] getName]] &&
          [clock_branch $previous] ne [clock_branch $inst]} {
        set latch_name "scan_lockup_${chain}_[$inst getId]"
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        set latch_net [odb::dbNet_create $block ${latch_name}_out]
        set scan_input [$inst findITerm SI]
        set link_net [$scan_input getNet]
        $scan_input disconnect
        [$latch findITerm D] connect $link_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $scan_input connect $latch_net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend elements $latch
        puts "SCAN chain $chain: latch $latch_name on the link into [$inst getName]"
      }
      lappend elements $inst
      set previous $inst
    }
    dict set chain_elements $chain $elements
  }
}

proc check_chain_branches {} {
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set faults [branch_faults $chain]
    if {$faults > 0} {
      error "chain $chain has $faults links between clock branches without a lockup latch"
    }
  }
}
