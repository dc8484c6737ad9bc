# ----------------------------------------------------------------------
# synth.tcl: Yosys synthesis of the expander onto ASAP7
# ----------------------------------------------------------------------

yosys -import
source flow/config.tcl
source flow/libraries.tcl

# A single operator can be synthesized alone for timing trials
set top $design_name
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
  set top $::env(SYNTH_TOP)
}
set out_dir $build_dir
if {$top ne $design_name} {
  set out_dir $build_dir/trial/$top
}
file mkdir $out_dir/reports

# ======================================================================
# Sources
# ======================================================================

# The file list of design.json, else the package ahead of every module
if {[file exists design.json]} {
  set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
} else {
  set sources [list rtl/expander_pkg.sv]
  foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
}

# Operator trials read the packages and the operators alone
if {$top ne $design_name} {
  set sources [concat [lsort [glob rtl/*_pkg.sv]] [lsort [glob rtl/fp_*.sv]]]
}

# Cells and macros are black boxes to the front end
set cell_libs [cell_liberty_files SS]
foreach lib [concat $cell_libs [macro_liberty_files]] {
  read_liberty -lib -overwrite $lib
}

read_slang --top $top --ignore-assertions --keep-hierarchy {*}$sources
hierarchy -check -top $top

# The top's own instances keep their boundary until mapping is done, so
# that each unit's area can be read, and so that the local copies of
# shared registers that one unit keeps for another are not merged away
select -set units $top/c:* %M A:blackbox %d
setattr -mod -set keep_hierarchy 1 @units

# Operators inside the units keep their boundary through mapping too, so
# that ABC maps each one against its own deepest path
set island_patterns {}
foreach module $abc_islands {
  lappend island_patterns "${module}\$*"
}
set named_units @units
if {[llength $island_patterns]} {
  select -set islands {*}$island_patterns
  setattr -mod -set keep_hierarchy 1 @islands
  set named_units {@units @islands %u}
}

# ======================================================================
# Generic synthesis
# ======================================================================

# Arrays are mapped to registers word by word ahead of synth. Its memory
# pass widens a constant-addressed array into one word named after
# element 0, and the proof of the RTL then finds no partner for the bits.
yosys proc
opt_clean
memory_collect
memory_map
setundef -undriven -undef {w:$memory*}
opt_clean

# An operator trial holds only some modules, so it drops the kept
# registers and cones of the others
if {$top ne $design_name} {
  foreach list_name {kept_registers abc_cones} {
    set pairs {}
    foreach {module register} [set $list_name] {
      set count [tee -q -s result.string select -count $module "$module\$*"]
      if {![regexp {^0 objects} [string trim $count]]} {
        lappend pairs $module $register
      }
    }
    set $list_name $pairs
  }
}

# Registers that synthesis would merge with an equal one keep their own
# flip-flops. A pair that matches nothing stops the run.
foreach {module register} $kept_registers {
  select -set kept $module/w:$register "$module\$*/w:$register" %u %ci1:+\[Q\]
  set count [llength [tee -q -s result.string select -list @kept]]
  if {$count == 0} {
    error "kept register $module $register matches no flip-flop"
  }
  log "Keeping $count register cells of $register in $module"
  setattr -set keep 1 @kept
}

# The stock full-adder map and ABC inside synth are left out: at this
# size they gave slow multipliers on ASAP7. State machines keep their RTL
# encoding and register names.
synth -top $top -flatten -noabc -nofsm -extra-map $lcu_map
chformal -remove
delete {t:$print}
opt -purge

# Registers are named after the RTL signal bit they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# ======================================================================
# Mapping
# ======================================================================

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty [flop_liberty_file SS] {*}$dont_use_args
opt
setundef -zero

# The sixteen multipliers are modules of their own with the same gates,
# so ABC would get the same network sixteen times. Each distinct job runs
# once (scripts/abc_reuse.py), which leaves the netlist as it was.
set abc_exe [file normalize scripts/abc_reuse.py]
set ::env(ABC_REUSE_DIR) [file normalize $out_dir/abc_reuse]
file delete -force $::env(ABC_REUSE_DIR)

set constraints_file $out_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Cones mapped first, each against its own deepest path. The walk stops
# at the flop outputs.
set flop_stop {%ci*:-DFFHQNx1_ASAP7_75t_L[QN]}
# A pattern that matches no register stops the run; a cone whose gates
# earlier cones have mapped is left.
foreach {module register} $abc_cones {
  select -set cone_registers $module/c:$register* "$module\$*/c:$register*" %u
  set registers [llength [tee -q -s result.string select -list @cone_registers]]
  if {$registers == 0} {
    error "ABC cone $module $register matches no register"
  }
  select -set cone @cone_registers $flop_stop {t:$_*_} %i
  set count [llength [tee -q -s result.string select -list @cone]]
  log "ABC cone $module $register: $registers registers, $count gates not yet mapped"
  if {$count == 0} {
    continue
  }
  abc -exe $abc_exe -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints_file -D $clock_period_ps @cone
}

abc -exe $abc_exe -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints_file -D $clock_period_ps

splitnets
opt_clean -purge
tee -q -o $out_dir/reports/synth_units.txt stat {*}$liberty_args

# Flat from here on. Mapped cells get public names first, so that they
# keep their unit's name as a prefix.
yosys rename -enumerate -pattern cell_% c:* {*}$named_units %i
setattr -mod -unset keep_hierarchy {*}$named_units
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# ======================================================================
# Checks and reports
# ======================================================================

tee -o $out_dir/reports/synth_check.txt check
check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args \
  {*}[concat {*}[lmap lib [macro_liberty_files] {list -liberty $lib}]]

# Flavor shares, held to the SLVT cap
set total [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set channel [open $out_dir/reports/synth_vt.txt w]
puts $channel [format "%-8s %8s %7s" flavor cells share]
foreach flavor $vt_flavors {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$flavor]]
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  set shares($flavor) $share
  puts $channel [format "%-8s %8d %6.1f%%" ${flavor}VT $count $share]
}
set flops [llength [tee -q -s result.string select -list t:DFF*]]
puts $channel [format "%-8s %8d" cells $total]
puts $channel [format "%-8s %8d" flops $flops]
close $channel
log [exec cat $out_dir/reports/synth_vt.txt]
if {$shares(SL) > $slvt_max_pct} {
  set message [format "SLVT share %.1f%% exceeds %d%%" $shares(SL) $slvt_max_pct]
  if {$top eq $design_name} {
    error $message
  }
  log -warning $message
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
