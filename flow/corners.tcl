# Liberty of every threshold flavour at each corner
# The SRAMs have a single view, which stands in at every corner.
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  set corner_libraries($corner) {}
  foreach vt $vt_names {
    dict for {group date} $library_dates {
      set file [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]]
      read_liberty $file
      lappend corner_libraries($corner) $file
    }
  }
  foreach cell $macro_cells {
    lappend corner_libraries($corner) [file join $lib_dir $cell.lib]
  }
}
foreach cell $macro_cells {
  read_liberty [file join $lib_dir $cell.lib]
}

# one scene per mode and corner
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
foreach mode $flow_modes {
  set_mode $mode
}
foreach mode $flow_modes {
  foreach corner $flow_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
  }
}
proc read_constraints {} {
  global flow_modes mode_sdc
  foreach mode $flow_modes {
    read_sdc -mode $mode [dict get $mode_sdc $mode]
  }
  set_mode [lindex $flow_modes 0]
}
read_constraints

# worst paths of each scene, then the worst over all
proc report_scene_timing {} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts "scene $name"
    report_checks -path_delay max -scenes $name -format end -group_path_count 1
    report_checks -path_delay min -scenes $name -format end -group_path_count 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}
