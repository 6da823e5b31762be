source [file join [file dirname [info script]] .. .. flow config.tcl]

set design towanda_lmc
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
read_db $::env(BASE_DB)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Each pin is taken off its net and put on another. Both nets lose their
# wires and are routed again.
set changed_nets {}
proc reconnect {inst_name pin_name net_name} {
  global changed_nets
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin_name"
  }
  set old_net [$iterm getNet]
  set new_net [find_net $net_name]
  if {$old_net ne "NULL"} {
    lappend changed_nets [$old_net getName]
    $iterm disconnect
  }
  $iterm connect $new_net
  lappend changed_nets $net_name
  puts [format "%-28s %-4s %-22s -> %s" $inst_name $pin_name \
    [expr {$old_net eq "NULL" ? "(open)" : [$old_net getName]}] $net_name]
}

# SPARES
# Cluster c08 lies within the plan's reach of every pin that the change
# joins. The XOR serves as an inverter with its B input left on the tie-high
# net, and the OAI22 as a NAND2 with its inputs paired.
set spares {
  spare_c08_inv_0 spare_c08_inv_1 spare_c08_nand2_0 spare_c08_nand2_1
  spare_c08_nor2_0 spare_c08_nor2_1 spare_c08_aoi22_0 spare_c08_oai22_0
  spare_c08_xor2_0
}
foreach name $spares {
  [find_inst $name] setDoNotTouch 0
}
foreach name {spare_c08_lo spare_c08_hi} {
  [find_net $name] setDoNotTouch 0
}

# NEW NETS
foreach name {
  r12_id_word_n r12_rdata0_clear r12_rdata1_other_n r12_rdata1_other
  r12_errors_low r12_status_word r12_error_read_n r12_rdata4_other_n r12_rdata4_value
} {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# ID BIT 0
# The read data bit is built inverted: any term that is high clears it. The
# ID word's decode joins the term for an unknown address.
reconnect spare_c08_inv_0 A u_regs._0375_
reconnect spare_c08_inv_0 Y r12_id_word_n
reconnect spare_c08_nand2_0 A net3947
reconnect spare_c08_nand2_0 B r12_id_word_n
reconnect spare_c08_nand2_0 Y r12_rdata0_clear
reconnect u_regs._0971_ B r12_rdata0_clear

# ID BIT 1
reconnect spare_c08_nor2_0 A u_regs._0413_
reconnect spare_c08_nor2_0 B u_regs._0375_
reconnect spare_c08_nor2_0 Y r12_rdata1_other_n
reconnect spare_c08_inv_1 A r12_rdata1_other_n
reconnect spare_c08_inv_1 Y r12_rdata1_other
reconnect u_regs._0968_ C r12_rdata1_other

# STATUS BIT 4
# ERROR is the OR of the three ERRORS flops, read through the STATUS word's
# decode qualified by a known, aligned address outside reset.
reconnect spare_c08_nand2_1 A u_regs._0037_
reconnect spare_c08_nand2_1 B u_regs._0038_
reconnect spare_c08_nand2_1 Y r12_errors_low
reconnect spare_c08_nor2_1 A u_regs._0389_
reconnect spare_c08_nor2_1 B u_regs._0411_
reconnect spare_c08_nor2_1 Y r12_status_word
reconnect spare_c08_aoi22_0 A1 r12_errors_low
reconnect spare_c08_aoi22_0 A2 r12_status_word
reconnect spare_c08_aoi22_0 B1 u_regs._0185_
reconnect spare_c08_aoi22_0 B2 r12_status_word
reconnect spare_c08_aoi22_0 Y r12_error_read_n
reconnect spare_c08_xor2_0 A u_regs._0530_
reconnect spare_c08_xor2_0 Y r12_rdata4_other_n
reconnect spare_c08_oai22_0 A1 r12_rdata4_other_n
reconnect spare_c08_oai22_0 A2 r12_rdata4_other_n
reconnect spare_c08_oai22_0 B1 r12_error_read_n
reconnect spare_c08_oai22_0 B2 r12_error_read_n
reconnect spare_c08_oai22_0 Y r12_rdata4_value
reconnect u_regs._0973_ A2 r12_rdata4_value
reconnect u_regs._0973_ A3 r12_rdata4_value

# IDCODE BITS 28 AND 29
# The capture term of IDCODE moves from bit 28 to bit 29 by exchanging the
# two bits' gates. The AO221 with the capture input now feeds bit 29, and
# the AO32 without one feeds bit 28; each takes the other bit's shift and
# hold inputs.
reconnect {u_tap.dr_shift[29]$_DFFE_PN0P_} D u_tap._155_
reconnect {u_tap.dr_shift[28]$_DFFE_PN0P_} D u_tap._129_
reconnect u_tap._289_ A1 u_tap._086_
reconnect u_tap._289_ B1 u_tap._087_
reconnect u_tap._263_ A1 u_tap._085_
reconnect u_tap._263_ B1 u_tap._086_

# WIRES
set changed_nets [lsort -unique $changed_nets]
set list [open $work_dir/changed_nets.txt w]
foreach name $changed_nets {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
puts "[llength $changed_nets] nets changed: $changed_nets"

write_db $work_dir/edited.odb
write_def $work_dir/edited.def
