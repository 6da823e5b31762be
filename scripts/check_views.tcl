set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set step $::env(STEP)
set corner $::env(CORNER)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set tolerance 5.0                 ;# ps, model against the flat netlist

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "PASS $message"
}
proc finish {} {
  if {$::failures > 0} {
    puts "FAIL $::failures item(s) of step $::step at $::corner"
    exit 1
  }
  exit 0
}

proc corner_libs {corner} {
  set process [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
  lmap lib $::slow_libs {string map [list _SS_ $process] $lib}
}

# SAMPLE PORTS
# One of each interface and clock, with the port's clock.
set sample_inputs {
  q_valid clk
  q_header clk
  q_data[0] clk
  q_data[127] clk
  ac_ready clk
  s_axi_awvalid s_axi_aclk
  s_axi_wdata[31] s_axi_aclk
  s_axi_araddr[0] s_axi_aclk
  tap_tdi tap_tck
}
set sample_outputs {
  ac_data[0] clk
  ac_data[255] clk
  ac_valid clk
  ac_last clk
  q_credit clk
  q_link_up clk
  s_axi_rdata[0] s_axi_aclk
  s_axi_bvalid s_axi_aclk
  tap_tdo tap_tck
}
set output_load 5.0

# Every sampled port gets a zero delay on its own clock and no uncertainty,
# so each figure is the port's own requirement or clock-to-output time.
proc sample_constraints {} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach {port clock} $::sample_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $::sample_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $::output_load [get_ports $port]
  }
}

# The exceptions of the constraints that the flat step wrote which name
# only ports and clocks: the reset ports' bounds, among them those of the
# reset guards onto the handshake outputs. They hold at the top as they
# stand, so the model is timed under them too. An exception that names an
# object inside the block is left out, since the model has none.
proc port_exceptions {file} {
  if {![file exists $file]} {
    fail "no constraints of the flat step at $file"
    return 0
  }
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } $line]} {
      continue
    }
    if {[regexp {get_pins|get_cells|get_nets|get_lib} $line]} {
      continue
    }
    eval $line
    incr count
  }
  puts "model timed under $count port exceptions of $file"
  return $count
}

proc path_figure {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

proc sample_figures {} {
  set figures {}
  foreach {port clock} $::sample_inputs {
    dict set figures "$port setup" [path_figure -from [get_ports $port] -path_delay max]
    dict set figures "$port hold" [path_figure -from [get_ports $port] -path_delay min]
  }
  foreach {port clock} $::sample_outputs {
    dict set figures "$port setup" [path_figure -to [get_ports $port] -path_delay max]
    dict set figures "$port hold" [path_figure -to [get_ports $port] -path_delay min]
  }
  return $figures
}

# FLAT NETLIST
# OpenSTA with the final netlist, the corner's kit libraries and the SPEF,
# under the functional SDC without its port delays and driving cell, as the
# view was written. Like sign-off's timer, it times each input of a gate on
# its own, also where one signal drives several of them.
if {$step eq "flat"} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $final_dir/towanda_lmc.v
  link_design towanda_lmc
  set ::clock_tree_built 1
  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename $command ${command}_kept
    proc $command {args} {}
  }
  read_sdc $root/constraints/func.sdc
  foreach command $skipped {
    rename $command {}
    rename ${command}_kept $command
  }
  sample_constraints
  write_sdc -no_timestamp $out_dir/flat_${corner}_constraints.sdc

  # Loads set after the SPEF would be timed wrongly, so it comes last.
  read_spef $final_dir/towanda_lmc.spef
  set figures [sample_figures]
  set file [open $out_dir/flat_$corner.txt w]
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
  report_checks -from [get_ports q_valid] -path_delay max -digits 2 > $out_dir/flat_${corner}_q_valid.rpt
  report_checks -to [get_ports {ac_data[0]}] -path_delay max -digits 2 > $out_dir/flat_${corner}_ac_data.rpt
  puts "flat figures of $corner in $out_dir/flat_$corner.txt"
  exit 0
}

set_thread_count 4

# DEF PINS
# The pin section of the final DEF is read as text. Shapes are kept in
# database units relative to the die, as {layer x0 y0 x1 y1}.
proc def_pins {def} {
  set file [open $def]
  set pins {}
  set die {}
  set name {}
  set pending {}
  set in_pins 0
  while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
      set die [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins} {
      if {[regexp {^\s+- (\S+) \+ NET } $line -> name]} {
        dict set pins $name direction {}
        dict set pins $name shapes {}
      }
      if {[regexp {DIRECTION (\w+)} $line -> direction]} {
        dict set pins $name direction $direction
      }
      if {[regexp {LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend pending [list $layer $x0 $y0 $x1 $y1]
      }
      if {[regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> status x y orientation]} {
        if {$orientation ne "N"} {
          fail "DEF pin $name is placed $orientation, which this check does not read"
        }
        set shapes [dict get $pins $name shapes]
        foreach shape $pending {
          lassign $shape layer x0 y0 x1 y1
          lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        dict set pins $name shapes $shapes
        set pending {}
      }
    }
  }
  close $file
  list $die $pins
}

# VIEW TOP
# A top with the block's ports, written from the final netlist's header.
proc write_view_top {netlist top} {
  set file [open $netlist]
  set declarations {}
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] > 0 && [regexp {^\s*\S} $line]} {
      break
    }
  }
  close $file
  set out [open $top w]
  puts $out "module view_top ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  towanda_lmc u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
}

# LIBERTY VIEW AND ABSTRACT
if {$step eq "model"} {
  set lib [expr {[info exists ::env(LIB)] && $::env(LIB) ne "" ? $::env(LIB) : "$views_dir/towanda_lmc_$corner.lib"}]
  set lef [expr {[info exists ::env(LEF)] && $::env(LEF) ne "" ? $::env(LEF) : "$views_dir/towanda_lmc.lef"}]
  puts "model $lib, abstract $lef"

  read_lef $tech_lef
  read_lef $lef
  read_liberty $lib
  set top $out_dir/view_top.v
  write_view_top $final_dir/towanda_lmc.v $top
  read_verilog $top
  link_design view_top

  # Abstract against the DEF
  # The DEF and the abstract both use 1000 units a micron.
  lassign [def_pins $final_dir/towanda_lmc.def] die pins
  set master [[ord::get_db] findMaster towanda_lmc]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {$dbu != 1000} {
    fail "the abstract has $dbu units a micron"
  }
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {abs([lindex $size 0] - [lindex $die 0]) > 0.0005 || abs([lindex $size 1] - [lindex $die 1]) > 0.0005} {
    fail "abstract is [join $size { x }] um, the DEF die [join $die { x }] um"
  } else {
    pass "abstract size [join $size { x }] um equals the DEF die"
  }
  set matched 0
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend abstract_pins $name
    if {![dict exists $pins $name]} {
      fail "abstract pin $name is not in the DEF"
      continue
    }
    if {[$mterm getIoType] ne [dict get $pins $name direction]} {
      fail "pin $name is [$mterm getIoType] in the abstract, [dict get $pins $name direction] in the DEF"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort [dict get $pins $name shapes]]} {
      fail "pin $name has [llength $shapes] shapes in the abstract, first [lindex [lsort $shapes] 0], and [llength [dict get $pins $name shapes]] in the DEF, first [lindex [lsort [dict get $pins $name shapes]] 0]"
    } else {
      incr matched
    }
  }
  foreach name [dict keys $pins] {
    if {$name ni $abstract_pins} {
      fail "DEF pin $name is missing from the abstract"
    }
  }
  if {$matched == [dict size $pins]} {
    pass "all $matched DEF pins have the same direction, layer and shapes in the abstract"
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  puts "abstract obstructions on [lsort -unique $obstructed]"

  # Liberty pins against the abstract
  set liberty_pins {}
  foreach pin [get_pins u_block/*] {
    lappend liberty_pins [string range [get_full_name $pin] [string length u_block/] end]
  }
  set differences {}
  foreach name $abstract_pins {
    if {$name ni {VDD VSS} && $name ni $liberty_pins} {
      lappend differences "$name not in the Liberty view"
    }
  }
  foreach name $liberty_pins {
    if {$name ni $abstract_pins} {
      lappend differences "$name not in the abstract"
    }
  }
  if {[llength $differences] > 0} {
    fail "[llength $differences] pins differ between Liberty view and abstract, first: [lindex $differences 0]"
  } else {
    pass "[llength $liberty_pins] Liberty pins equal the abstract's signal pins"
  }

  # Port timing against the flat netlist
  create_clock -name clk -period 1000 [get_ports clk]
  create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]
  create_clock -name tap_tck -period 20000 [get_ports tap_tck]
  set_case_analysis 0 [get_ports scan_en]
  # The model carries the tree's latency as clock tree path arcs, which count
  # only on a propagated clock. Its delay arcs leave the derates to the top,
  # and its checks already hold them, so the block's derates are set here.
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  sample_constraints
  port_exceptions [expr {[info exists ::env(EXCEPTIONS)] && $::env(EXCEPTIONS) ne "" ?
    $::env(EXCEPTIONS) : "$out_dir/flat_${corner}_constraints.sdc"}]
  set figures [sample_figures]

  set flat_file $out_dir/flat_$corner.txt
  if {![file exists $flat_file]} {
    fail "no flat figures at $flat_file"
    finish
  }
  set flat {}
  set file [open $flat_file]
  while {[gets $file line] >= 0} {
    dict set flat {*}$line
  }
  close $file
  set report [open $out_dir/model_$corner.txt w]
  puts $report [format "%-22s %-6s %10s %10s %8s" port check flat model diff]
  dict for {key expected} $flat {
    set got [dict get $figures $key]
    if {$expected eq "" || $got eq ""} {
      if {$expected ne $got} {
        fail "$key: flat '$expected', model '$got'"
      }
      puts $report [format "%-22s %-6s %10s %10s %8s" {*}$key - - -]
      continue
    }
    set difference [expr {$got - $expected}]
    puts $report [format "%-22s %-6s %10.2f %10.2f %8.2f" {*}$key $expected $got $difference]
    if {abs($difference) > $tolerance} {
      fail [format "%s %s slack %.2f ps in the model, %.2f ps in the flat netlist" {*}$key $got $expected]
    }
  }
  close $report
  puts [exec cat $out_dir/model_$corner.txt]
  if {$failures == 0} {
    pass "[dict size $flat] port figures of the $corner model within $tolerance ps of the flat netlist"
  }
  finish
}

# SDC VIEWS
# A mode's SDC view and its source constraints are each read onto the final
# database with the slow libraries after the SPEF, as sign-off reads them.
# The port figures catch a port delay counted from another reference pin.
if {$step eq "sdc"} {
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $final_dir/towanda_lmc.odb
  read_spef $final_dir/towanda_lmc.spef
  set ::clock_tree_built 1
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ${query}_unchecked
    proc $query {args} [format {
      set found [%s_unchecked {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        fail "%s $args matches nothing"
      }
      return $found
    } $query $query]
  }
  read_sdc $::env(SDC)
  foreach query $queries {
    rename $query {}
    rename ${query}_unchecked $query
  }
  set figures {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict set figures "clock $clock" [format %.1f [get_property [get_clocks $clock] period]]
  }
  dict set figures setup [format %.1f [sta::worst_slack -max]]
  dict set figures hold [format %.1f [sta::worst_slack -min]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {check delay} {setup max hold min} {
      set figure [path_figure -from [all_inputs] -to [get_clocks $clock] -path_delay $delay -sort_by_slack]
      if {$figure ne ""} {
        dict set figures "inputs $clock $check" [format %.1f $figure]
      }
      set figure [path_figure -from [get_clocks $clock] -to [all_outputs] -path_delay $delay -sort_by_slack]
      if {$figure ne ""} {
        dict set figures "outputs $clock $check" [format %.1f $figure]
      }
    }
  }
  set file [open $::env(FIGURES) w]
  dict for {key value} $figures {
    puts $file [list $key $value]
  }
  close $file
  puts "[file tail $::env(SDC)]: $figures"

  # The view is held to the figures of its source constraints.
  if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    set reference {}
    set file [open $::env(REFERENCE)]
    while {[gets $file line] >= 0} {
      dict set reference {*}$line
    }
    close $file
    set clocks [lsearch -all -inline [dict keys $figures] {clock *}]
    if {$clocks ne [lsearch -all -inline [dict keys $reference] {clock *}]} {
      fail "clocks differ from the source constraints: [dict keys $figures] against [dict keys $reference]"
    }
    if {[lsort [dict keys $figures]] ne [lsort [dict keys $reference]]} {
      fail "figures differ from the source constraints: [lsort [dict keys $figures]] against [lsort [dict keys $reference]]"
    }
    dict for {key value} $reference {
      if {![dict exists $figures $key]} {
        continue
      }
      set got [dict get $figures $key]
      if {[string match "clock *" $key] ? $got != $value : abs($got - $value) > $tolerance} {
        fail "$key is $got with the view, $value with the source constraints"
      }
    }
    if {$failures == 0} {
      pass "[file tail $::env(SDC)] gives the clocks, worst slacks and port figures of its source constraints"
    }
  }
  finish
}

fail "unknown step $step"
finish
