# ----------------------------------------------------------------------
# libraries.tcl: ASAP7 Liberty and LEF lists by corner
# ----------------------------------------------------------------------

# Kit release of each Liberty group
set liberty_groups {
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
  SEQ    220123
}

# Standard cells of every flavor at one corner (SS, TT or FF), from the
# unpacked copies under the build folder
proc cell_liberty_files {corner} {
  global liberty_groups vt_flavors library_dir
  set files {}
  foreach flavor $vt_flavors {
    dict for {group release} $liberty_groups {
      lappend files $library_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${release}.lib
    }
  }
  return $files
}

# The macros have one typical view, used at every corner
proc macro_liberty_files {} {
  global macro_masters platform_dir
  set files {}
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

proc flop_liberty_file {corner} {
  global liberty_groups vt_flavors library_dir
  set flavor [lindex $vt_flavors 0]
  return $library_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_[dict get $liberty_groups SEQ].lib
}

proc lef_files {} {
  global tech_lef vt_flavors macro_masters platform_dir
  set files [list $tech_lef]
  foreach flavor $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}
