# ----------------------------------------------------------------------
# netlist.tcl: ECO cells and nets of release 1.2
# ----------------------------------------------------------------------

# Reads the final database of release 1.1 (ECO_START) and the cone list
# that scripts/eco_cones.py wrote from the synthesized patched copy.

source flow/common.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db    [ord::get_db]
remove_fillers
source $build_dir/cones.tcl

set added_cells {}
set added_nets  {}
set rewired     [dict create]

# ======================================================================
# Names and lookups
# ======================================================================

# The database keeps the brackets of bit names escaped
proc odb_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco netlist: no instance $name in the start database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco netlist: no master $name"
  }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco netlist: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A port's logic side: the net behind an input's buffer, or ahead of an
# output's buffer, so that a new load never hangs on a port net
proc logic_side {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    return $net
  }
  set bterm [lindex $bterms 0]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      return [pin_net [[lindex $loads 0] getInst] Y]
    }
  } else {
    set driver [driver_of $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
      return [pin_net [$driver getInst] A]
    }
  }
  error "eco netlist: port net [$net getName] has no buffer of its own"
}

proc new_net {name} {
  global added_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco netlist: net $name exists already"
  }
  lappend added_nets $name
  return $net
}

proc new_cell {master_name name} {
  global added_cells
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master_name] [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco netlist: instance $name exists already"
  }
  lappend added_cells [$inst getName]
  return $inst
}

# Unit prefix kept, cell name marked as the ECO's
proc cone_cell_name {name} {
  set split [string last . $name]
  return "[string range $name 0 $split]eco1_[string range $name [expr {$split + 1}] end]"
}

# ======================================================================
# Leaves of the cones
# ======================================================================

# A constant gets a tie cell for each load, as the flow gives them
set tie_count 0
proc tie_net {kind} {
  global tie_high_cell tie_low_cell tie_count
  lassign [expr {$kind eq "tie_high" ? $tie_high_cell : $tie_low_cell}] master pin
  set inst [new_cell $master eco1_tie_$tie_count]
  set net  [new_net eco1_tie_net_$tie_count]
  [$inst findITerm $pin] connect $net
  incr tie_count
  return $net
}

set leaf_nets [dict create]
dict for {name kind} $eco_leaves {
  switch -glob -- $kind {
    "register *" {
      lassign $kind - register pin
      dict set leaf_nets $name [pin_net [find_inst $register] $pin]
    }
    port -
    net {
      set net [$block findNet [odb_name $name]]
      if {$net eq "NULL"} {
        error "eco netlist: leaf net $name is not in the start database"
      }
      dict set leaf_nets $name [logic_side $net]
    }
    tie_* {
      dict set leaf_nets $name $kind
    }
    default {
      error "eco netlist: leaf $name of unknown kind $kind"
    }
  }
}

# ======================================================================
# New registers and cones
# ======================================================================

set cone_nets [dict create]
foreach name $eco_nets {
  dict set cone_nets $name [new_net "eco1_[string trim [regsub -all {[]$.[]} $name _] _]"]
}

set register_count 0
foreach entry $eco_cells {
  lassign $entry name master connections
  if {$name in $eco_registers} {
    # The scan twin of the synthesized flop, with the same drive
    if {![regsub {^DFFHQN(x\d)_} $master "${scan_flop_twin}\\1_" master]} {
      error "eco netlist: register $name maps to $master, which has no scan twin"
    }
    set inst [new_cell $master $name]
    incr register_count
  } else {
    set inst [new_cell $master [cone_cell_name $name]]
  }
  foreach {pin net_name} $connections {
    if {[dict exists $cone_nets $net_name]} {
      set net [dict get $cone_nets $net_name]
    } elseif {[dict exists $leaf_nets $net_name]} {
      set net [dict get $leaf_nets $net_name]
      if {$net in {tie_high tie_low}} {
        set net [tie_net $net]
      }
    } else {
      error "eco netlist: $name/$pin reads $net_name, which is neither a cone net nor a leaf"
    }
    if {[$net getName] ni $added_nets} {
      dict set rewired [$net getName] 1
    }
    [$inst findITerm $pin] connect $net
  }
}

# ======================================================================
# Read-data patch
# ======================================================================

# The holding register loads read_value while access_pending is high and
# keeps its value otherwise. The new counters are ORed into each data
# input while an access to 0x16 or 0x17 is pending, and the identifier's
# two low bits change while an access to 0x00 is pending. Registers give
# QN only, so the decodes take the inverted bits.
proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

proc gate {master name inputs} {
  set inst [new_cell $master u_reg_block.eco1_$name]
  set net  [new_net eco1_$name]
  foreach {pin net_in} $inputs {
    [$inst findITerm $pin] connect $net_in
    if {[$net_in getName] ni $::added_nets} {
      dict set ::rewired [$net_in getName] 1
    }
  }
  [$inst findITerm Y] connect $net
  return $net
}

set pending_n [register_qn {u_reg_block.access_pending$_SDFF_PP0_}]
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [register_qn "u_reg_block.access_addr\[$bit\]\$_DFFE_PP_"]
}

# Index decode: 0x16 and 0x17 share bits 7 to 1 (0001011x)
set pending      [gate INVx1_ASAP7_75t_L  read_pending  [list A $pending_n]]
set upper_zero   [gate AND4x1_ASAP7_75t_L read_upper_zero [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(3)]]
set middle_set   [gate NOR3x1_ASAP7_75t_L read_middle_set [list A $address_n(4) B $address_n(2) C $address_n(1)]]
set counter_page [gate AND3x2_ASAP7_75t_L read_counter_page [list A $pending B $upper_zero C $middle_set]]
set address_0    [gate INVx1_ASAP7_75t_L  read_address_0 [list A $address_n(0)]]

# One select of each counter for every byte: one gate for all 32 bits
# gave 0.50 ns of slew at SS in the trial, against the limit of 0.32 ns
for {set byte 0} {$byte < 4} {incr byte} {
  set stalls_n($byte) [gate NAND2x1_ASAP7_75t_L read_stalls_n_$byte [list A $counter_page B $address_n(0)]]
  set waits_n($byte)  [gate NAND2x1_ASAP7_75t_L read_waits_n_$byte  [list A $counter_page B $address_0]]
}

# Index 0x00
set high_zero    [gate AND4x1_ASAP7_75t_L read_high_zero [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4)]]
set low_zero     [gate AND4x1_ASAP7_75t_L read_low_zero  [list A $address_n(3) B $address_n(2) C $address_n(1) D $address_n(0)]]
set identifier   [gate AND3x1_ASAP7_75t_L read_identifier [list A $pending B $high_zero C $low_zero]]
set identifier_n [gate INVx1_ASAP7_75t_L  read_identifier_n [list A $identifier]]

# Registers of each bit, by name: the holding register from the start
# database, the counters from the new registers
set bits [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_reg_block\.read_hold\\\[(\d+)\\\]\$} [$inst getName] -> bit]} {
    dict lappend bits holding,$bit $inst
  }
}
foreach name $eco_registers {
  if {[regexp {^u_reg_block\.(output_stalls|input_waits)\[(\d+)\]\$} $name -> counter bit]} {
    dict lappend bits $counter,$bit $name
  }
}
foreach kind {holding output_stalls input_waits} {
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $bits $kind,$bit] || [llength [dict get $bits $kind,$bit]] != 1} {
      error "eco netlist: no single $kind register for bit $bit"
    }
  }
}

set patched 0
for {set bit 0} {$bit < 32} {incr bit} {
  set register [lindex [dict get $bits holding,$bit] 0]
  set data_pin [$register findITerm D]
  set old_data [$data_pin getNet]

  set stall_bit [register_qn [lindex [dict get $bits output_stalls,$bit] 0]]
  set wait_bit  [register_qn [lindex [dict get $bits input_waits,$bit] 0]]
  set byte [expr {$bit / 8}]
  set stall_term [gate NOR2x1_ASAP7_75t_L read_stall_$bit [list A $stalls_n($byte) B $stall_bit]]
  set wait_term  [gate NOR2x1_ASAP7_75t_L read_wait_$bit  [list A $waits_n($byte)  B $wait_bit]]

  # Identifier 0x50450001 becomes 0x50450002
  if {$bit == 0} {
    set old_data [gate AND2x2_ASAP7_75t_L read_kept_0 [list A $old_data B $identifier_n]]
  }
  dict set rewired [$old_data getName] 1
  $data_pin disconnect
  if {$bit == 1} {
    set new_data [gate OR4x1_ASAP7_75t_L read_data_$bit [list A $old_data B $stall_term C $wait_term D $identifier]]
  } else {
    set new_data [gate OR3x1_ASAP7_75t_L read_data_$bit [list A $old_data B $stall_term C $wait_term]]
  }
  $data_pin connect $new_data
  incr patched
}

# ======================================================================
# Checks and reports
# ======================================================================

# Every new net has one driver, and every new cell's pins but the clock
# and scan pins of the registers are connected
foreach name $added_nets {
  set net [$block findNet $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  if {$drivers != 1} {
    error "eco netlist: net $name has $drivers drivers"
  }
}
foreach name $added_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni {CLK SE SI}} {
      error "eco netlist: $name/$pin is not connected"
    }
  }
}

set report [open $build_dir/reports/eco_netlist.txt w]
puts $report "# cells and nets added by eco/netlist.tcl"
foreach name $added_cells {
  puts $report "cell [[[$block findInst $name] getMaster] getName] $name"
}
foreach name $added_nets {
  puts $report "net $name"
}
close $report

set channel [open $build_dir/reports/rewired_netlist.txt w]
puts $channel [join [dict keys $rewired] \n]
close $channel

report_stage netlist {} [list \
  "new registers" $register_count \
  "cells added" [llength $added_cells] \
  "nets added" [llength $added_nets] \
  "start nets rewired" [dict size $rewired] \
  "holding-register inputs patched" $patched]
save_stage netlist
