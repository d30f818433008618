source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]

# one corner a session, functional mode
set report_corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]
if {[info exists ::env(CLOCK_PORT_LIMIT)]} {
  set port_register_limit $::env(CLOCK_PORT_LIMIT)
}
set flow_corners [list $report_corner]
set flow_modes {func}
set ::clock_tree_built 1

read_db $database
source [file join $flow_dir corners.tcl]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  }
  default {
    error "clock report: unknown parasitics '$parasitics'"
  }
}
puts "clock report: $database, corner $report_corner, $parasitics parasitics"

# registers beside the timed ports
# Walks from each timed input forward and from each timed output backward
# through combinational cells and stops at the first register or macro.
# The database escapes brackets in names, which the timer does not.
set block [ord::get_db_block]
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}
proc cone {net forward} {
  set seen [dict create $net 1]
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [string map {\\ ""} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $forward != [$other isOutputSignal] || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set timed 0
  foreach pattern $timed_port_patterns {
    if {[string match $pattern $name]} {
      set timed 1
    }
  }
  if {!$timed || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach inst [cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict set port_registers $inst 1
  }
}

# arrival of each register's clock, midway between early and late
set failures {}
foreach clock $clock_ports {
  set arrivals [dict create]
  set port_count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend failures "$clock: no clock arrival at [get_full_name $pin]"
      continue
    }
    dict set arrivals [get_full_name $inst] [expr {($early + $late) / 2.0}]
  }
  if {![dict size $arrivals]} {
    lappend failures "$clock: no registers"
    continue
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

  set worst -1
  set worst_name ""
  dict for {name time} $arrivals {
    if {![dict exists $port_registers $name]} {
      continue
    }
    incr port_count
    set offset [expr {abs($time - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  if {$port_count == 0} {
    lappend failures "$clock: no port registers found"
    continue
  }
  set verdict [expr {$worst <= $port_register_limit ? "pass" : "FAIL"}]
  puts [format "%s: %d port registers, worst %.1f ps from the mean at %s, limit %.1f ps: %s" \
    $clock $port_count $worst $worst_name $port_register_limit $verdict]
  if {$verdict ne "pass"} {
    lappend failures "$clock: port register $worst_name lies [format %.1f $worst] ps from the mean"
  }
}

# clock pin slew of registers, gates and macros
if {$report_corner eq $clock_slew_corner} {
  set worst -1
  set worst_name ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend failures "no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name [get_full_name $pin]
    }
  }
  set verdict [expr {$worst >= 0 && $worst <= $clock_pin_slew_limit ? "pass" : "FAIL"}]
  puts [format "clock pin slew: worst %.1f ps at %s, limit %.1f ps: %s" $worst $worst_name \
    $clock_pin_slew_limit $verdict]
  if {$verdict ne "pass"} {
    lappend failures "clock pin slew [format %.1f $worst] ps at $worst_name"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "clock report: FAIL $failure"
  }
  exit 1
}
puts "clock report: pass at $report_corner"
