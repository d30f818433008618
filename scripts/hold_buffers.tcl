set script_file [file normalize [info script]]
source [file join [file dirname $script_file] .. flow settings.tcl]
source [file join $flow_dir route_settings.tcl]

proc is_hold_buffer {instance} {
  expr {[string match hold* [$instance getName]] || [string match HB* [[$instance getMaster] getName]]}
}

# names of one stage
# A session holds one database, so each earlier stage is listed by a
# session of its own that runs this script with HOLD_BUFFERS_STAGE set.
if {[info exists ::env(HOLD_BUFFERS_STAGE)]} {
  read_db $::env(HOLD_BUFFERS_STAGE)
  foreach instance [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $instance]} {
      puts "hold buffer [$instance getName]"
    }
  }
  exit 0
}

# stages in flow order
set stages [list \
  place [file join $place_dir 5_place.odb] \
  tree [file join $cts_dir 6_cts.odb] \
  "global route" [file join $route_dir 7_global_route.odb] \
  "detail route" [file join $route_dir 8_detail_route.odb] \
  "route repair" [file join $route_dir 9_route_repair.odb] \
  final [file join $final_dir $design.odb]]
set report_file [expr {[info exists ::env(HOLD_BUFFERS_REPORT)] ? $::env(HOLD_BUFFERS_REPORT) \
  : [file join $build_dir paths hold_buffers.txt]}]
foreach {stage file} $stages {
  if {![file readable $file]} {
    puts "hold buffers: cannot read $file"
    exit 2
  }
}
file mkdir [file dirname $report_file]

# first stage of each buffer
set added {}
set present {}
foreach {stage file} [lrange $stages 0 end-2] {
  set ::env(HOLD_BUFFERS_STAGE) $file
  set failed [catch {exec [info nameofexecutable] -exit $script_file 2>@1} text]
  unset ::env(HOLD_BUFFERS_STAGE)
  if {$failed} {
    puts "hold buffers: listing $file failed"
    puts [join [lrange [split $text \n] end-5 end] \n]
    exit 1
  }
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^hold buffer (\S+)$} $line -> name]} {
      incr count
      if {![dict exists $added $name]} {
        dict set added $name $stage
      }
    }
  }
  dict set present $stage $count
}

# final layout
read_db [lindex $stages end]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind {instance} {
  set master [[$instance getMaster] getName]
  if {[[$instance getMaster] isBlock]} {
    return macro
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    return register
  } elseif {[regexp {^(BUF|HB|INV)} $master] || [is_hold_buffer $instance]} {
    return buffer
  } elseif {[regexp {^(TAP|FILL|DECAP)} $master]} {
    return other
  }
  return logic
}

proc output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers behind a clock gate
set gated {}
foreach instance [$block getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]]} {
    continue
  }
  set waiting [list [output_net $instance]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      switch [kind $load] {
        buffer {lappend waiting [output_net $load]}
        register {dict set gated [$load getName] 1}
      }
    }
  }
}

# start through buffers, backwards
proc start_of {instance} {
  for {set step 0} {$step < 50} {incr step} {
    set net [input_net $instance]
    if {$net eq "NULL"} {
      return logic
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return logic
    }
    set kind [kind $driver]
    if {$kind ne "buffer"} {
      return [list $kind [$driver getName]]
    }
    set instance $driver
  }
  return logic
}

# nearest endpoint forwards, through buffers first and then through logic
proc end_of {instance} {
  set waiting [list [output_net $instance]]
  set seen 0
  while {[llength $waiting] && $seen < 2000} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    incr seen
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set kind [kind $load]
      if {$kind in {register macro}} {
        return [list $kind [$load getName]]
      } elseif {$kind eq "buffer"} {
        set waiting [linsert $waiting 0 [output_net $load]]
      } elseif {$kind eq "logic"} {
        lappend next [output_net $load]
      }
    }
    lappend waiting {*}$next
  }
  return none
}

# class of a buffer, as the path classes name them
proc buffer_class {instance} {
  global gated
  lassign [start_of $instance] start_kind start
  lassign [end_of $instance] end_kind end
  if {$start_kind eq "port"} {
    switch -glob $start {
      link_* {return "link inputs"}
      core_* {return "core inputs"}
      default {return "register-port and other inputs"}
    }
  }
  if {$end_kind eq "port"} {
    return [expr {[regexp {^(link_|core_)} $end] ? "outputs" : "other outputs"}]
  }
  if {$end_kind in {register macro} && [string match u_local_store.g_bank* $end]} {
    return "hub to bank"
  }
  if {$start_kind eq "macro"} {
    return SRAM-launched
  }
  if {$end_kind eq "register" && [dict exists $gated $end]} {
    return "gated captures"
  }
  if {$end_kind eq "none"} {
    return "no endpoint found"
  }
  return "other register to register"
}

set counts {}
set areas {}
set total 0
foreach instance [$block getInsts] {
  if {![is_hold_buffer $instance]} {
    continue
  }
  incr total
  set name [$instance getName]
  set stage [expr {[dict exists $added $name] ? [dict get $added $name] : "final"}]
  set class [buffer_class $instance]
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts [list $class $stage]
  dict set areas [list $class $stage] [expr {([dict exists $areas [list $class $stage]] \
    ? [dict get $areas [list $class $stage]] : 0.0) + $area}]
}
if {!$total} {
  puts "hold buffers: FAIL no hold buffer in [lindex $stages end]"
  exit 1
}
dict set present final $total

# table by class and stage
set stage_names [lrange [dict keys $stages] 0 end]
set output [open $report_file w]
puts $output "# hold buffers of [file tail [lindex $stages end]] by endpoint class and by the stage that added them (count, area in um2)"
puts $output "# hold buffers present in each stage: [join [lmap {stage count} $present {format "%s %d" $stage $count}] {, }]"
puts $output [join [concat class [lmap stage $stage_names {format "%s_count\t%s_area" [string map {" " _} $stage] [string map {" " _} $stage]}] total_count total_area] \t]
set classes [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
foreach class [concat $classes all] {
  set line [list $class]
  set class_count 0
  set class_area 0.0
  foreach stage $stage_names {
    set count 0
    set area 0.0
    dict for {key value} $counts {
      if {[lindex $key 1] eq $stage && ($class eq "all" || [lindex $key 0] eq $class)} {
        incr count $value
        set area [expr {$area + [dict get $areas $key]}]
      }
    }
    lappend line $count [format %.2f $area]
    incr class_count $count
    set class_area [expr {$class_area + $area}]
  }
  lappend line $class_count [format %.2f $class_area]
  puts $output [join $line \t]
}
close $output
puts "hold buffers: $total in [file tail [lindex $stages end]], written to $report_file"
