# ----------------------------------------------------------------------
# scan_stitch.tcl: sixteen scan chains stitched by location
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage place

set block [ord::get_db_block]

# ======================================================================
# Clock domain of each scan flop
# ======================================================================

# The clock port behind a clock pin, through buffers, inverters and
# clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set core_flops   {}
set config_flops {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_twin}x* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk     { lappend core_flops $inst }
    cfg_clk { lappend config_flops $inst }
    default { error "[$inst getName] has no clock port" }
  }
}

# ======================================================================
# Chain order
# ======================================================================

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# North to south, since the chain ports sit on the north edge
proc by_height {flops} {
  return [lsort -command {apply {{a b} {
    expr {[lindex [location $b] 1] - [lindex [location $a] 1]}
  }}} $flops]
}

# A chain never ends on the first stage of a synchronizer: such a flop
# trades places with the one before it
proc close_chain {flops} {
  if {[llength $flops] > 1 && [string match *.stage1* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

# The clock gate behind a clock pin, or the empty name for a free flop.
# Clock nets carry thousands of pins, so each net's answer is kept.
proc clock_gate_of {inst} {
  global gate_of_net
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists gate_of_net($name)]} {
    set gate_of_net($name) [gate_behind $net]
  }
  return $gate_of_net($name)
}

proc gate_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A band's flops go gate by gate, each gate's group north to south and
# the groups in order of their mean height. Scan data that crosses from
# one gated tree to another meets the skew between the trees (about
# 100 ps in run T22), so a chain crosses only where its gate changes.
proc by_gate_then_height {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate_of $flop] $flop
  }
  set order {}
  dict for {gate members} $groups {
    set total 0.0
    foreach flop $members {
      set total [expr {$total + [lindex [location $flop] 1]}]
    }
    lappend order [list $gate [expr {$total / [llength $members]}]]
  }
  set chain {}
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lappend chain {*}[by_height [dict get $groups [lindex $entry 0]]]
  }
  return $chain
}

# Chains 0 to 14 take the clk flops in west-to-east bands of equal
# count, chain 15 the cfg_clk flops alone
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} $core_flops]
set band_count [expr {$scan_chain_count - 1}]
set band_size  [expr {int(ceil(double([llength $core_flops]) / $band_count))}]
set chains {}
for {set band 0} {$band < $band_count} {incr band} {
  set members [lrange $core_flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
  lappend chains [close_chain [by_gate_then_height $members]]
}
lappend chains [close_chain [by_height $config_flops]]

# ======================================================================
# Stitching
# ======================================================================

# QN feeds the next SI, so data is inverted at every stage. Each chain
# port gets a buffer of its own beside its pin, since the ports drove or
# read nothing when placement buffered the others. The constant that
# drove a chain output before keeps its other loads.
proc port_buffer {port_name} {
  global buffer_cell
  set block  [ord::get_db_block]
  set port   [$block findBTerm $port_name]
  regexp {^(\w+)\[([0-9]+)\]$} $port_name -> base bit
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_cell 0]] ${base}_buffer_$bit]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMax] - [dbu 1.08]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
foreach chain $chains {
  set buffer [port_buffer "scan_in\[$index\]"]
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $port_net
  }
  [$buffer findITerm [lindex $buffer_cell 1]] connect $port_net
  set net [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm [lindex $buffer_cell 2]] connect $net

  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set buffer [port_buffer "scan_out\[$index\]"]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [odb::dbNet_create $block scan_out_net_$index]
  set old_net  [$port getNet]
  $port disconnect
  $port connect $port_net

  # Synthesis tied the unused port to a constant net of the port's name,
  # which other constant loads share. The net keeps those loads under a
  # name of its own, since a netlist would read it as the port again.
  if {$old_net ne "NULL"} {
    $old_net rename scan_out_constant_$index
  }
  [$buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
  set crossings 0
  set gates [lmap flop $chain {clock_gate_of $flop}]
  foreach previous [lrange $gates 0 end-1] next [lrange $gates 1 end] {
    if {$previous ne $next} {
      incr crossings
    }
  }
  puts [format "chain %2d: %5d flops, %d gate crossings" $index [llength $chain] $crossings]
  incr index
}

# Constant drivers left without a load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

# ======================================================================
# Chain table
# ======================================================================

# Scan-in side first. The table is what the shift simulation expects of
# the netlist, so it is written from the chain lists, not traced back.
set table [open $build_dir/reports/scan_chains.csv w]
puts $table "# generated by flow/scan_stitch.tcl"
puts $table "chain,position,instance,master,clock"
set index 0
foreach chain $chains {
  set clock [expr {$index == $scan_cfg_chain ? "cfg_clk" : "clk"}]
  set position 0
  foreach flop $chain {
    puts $table "$index,$position,[$flop getName],[[$flop getMaster] getName],$clock"
    incr position
  }
  incr index
}
close $table

detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage stitch
write_verilog $build_dir/stitch.v
