source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

# SWAP
# SE goes to the scan enable port and SI to the flop's own QN, so no pin
# floats until the chains are stitched after the first placement.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq {}} {
    continue
  }
  set name [$inst getName]
  if {[keeps_plain_flop $name]} {
    lappend kept $name
    continue
  }
  lassign $twin scan_name needs_inverter inverter_name
  set output_pin [expr {$needs_inverter ? "Q" : "QN"}]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_loop"]
  }
  if {$needs_inverter} {
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] "${name}_data_inv"]
    set inverted_net [odb::dbNet_create $block "${name}_data_inv"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SI] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "SCAN $swapped flops swapped, $inverted of them with a data inverter, [llength $kept] kept plain"
foreach name [lsort $kept] {
  puts "SCAN kept $name"
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![keeps_plain_flop [$inst getName]]} {
    incr plain
    puts "SCAN plain flop left: [$inst getName] [[$inst getMaster] getName]"
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build_dir/floorplan/${design}_scan.odb
