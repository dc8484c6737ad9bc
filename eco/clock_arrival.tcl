# ----------------------------------------------------------------------
# clock_arrival.tcl: clock arrival at the ECO's registers and beside them
# ----------------------------------------------------------------------

# A report, not a stage: it changes no database. For each register that
# the clock stage hung on a leaf (reports/eco_clock.txt), it gives the
# propagated clock arrival at its clock pin and the least, mean and
# largest arrival at the other flops of the same leaf net, on the final
# database with its extraction. One corner a session (ARRIVAL_CORNER,
# default SS), so that no other corner's delays mix in. Every register
# that the report names must be found, or the script stops.

source flow/common.tcl
set ::clock_tree_built 1

set corner SS
if {[info exists ::env(ARRIVAL_CORNER)]} {
  set corner $::env(ARRIVAL_CORNER)
}
foreach lib [concat [cell_liberty_files $corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $build_dir/final.odb
load_constraints constraints/expander_func.sdc
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Registers of the clock stage's report, one a line after its heading
set registers {}
set channel [open $build_dir/reports/eco_clock.txt]
# Names keep their escapes (a\[0\]), so each line is cut by regexp and
# never read as a Tcl list
foreach line [lrange [split [read $channel] "\n"] 1 end] {
  if {[regexp {^(\S+)\s+\S+} $line -> name]} {
    lappend registers $name
  }
}
close $channel
if {[llength $registers] == 0} {
  error "clock arrival: no register in $build_dir/reports/eco_clock.txt"
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "clock arrival: no arrival at $pin_name"
  }
  return $value
}

set out $build_dir/reports/clock_arrival_[string tolower $corner].txt
set report [open $out w]
puts $report "Propagated clock arrival (rise, late) at corner $corner, final database and its extraction"
puts $report [format "%-44s %-26s %9s %9s %9s %9s %6s %9s" \
  register leaf arrival min_nb mean_nb max_nb nb offset]
set worst 0.0
foreach name $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock arrival: register $name is not in the final database"
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "clock arrival: register $name has no clock net"
  }
  set own [arrival $name/CLK]
  set others {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [$sink getName] ni $registers && [[$sink getMaster] isSequential]} {
      lappend others [arrival "[$sink getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $others] == 0} {
    puts $report [format "%-44s %-26s %9.1f %9s %9s %9s %6d %9s" $name [$net getName] $own -- -- -- 0 --]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  set offset [expr {$own - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  puts $report [format "%-44s %-26s %9.1f %9.1f %9.1f %9.1f %6d %+9.1f" $name [$net getName] $own \
    [tcl::mathfunc::min {*}$others] $mean [tcl::mathfunc::max {*}$others] [llength $others] $offset]
}
puts $report [format "registers %d, largest offset from the leaf's mean %.1f ps" [llength $registers] $worst]
close $report
puts [exec cat $out]
