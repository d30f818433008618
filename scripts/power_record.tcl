# tclsh scripts/power_record.tcl POWER_DIR ACTIVITY_TCL [CLOCK]
# Power of one sign-off power run by group and, for the flip-flops, by unit.
# exit 2 when a file, a column, a clock or a flip-flop's clock activity is missing
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh power_record.tcl POWER_DIR ACTIVITY_TCL \[CLOCK\]"
  exit 2
}
lassign $argv power_dir activity_file clock
if {$clock eq ""} {
  set clock clk_core
}

proc fail {message} {
  puts stderr "power record: $message"
  exit 2
}

# pin activity as the run wrote it: transitions per second and duty
# Only its assignments are read: the file ends with commands of the timer.
namespace eval ::so {}
if {[catch {open $activity_file r} channel]} {
  fail $channel
}
while {[gets $channel line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    if {[catch {eval $line} message]} {
      fail "cannot read $activity_file: $message"
    }
  }
}
close $channel
if {![info exists ::so::activity($clock)]} {
  fail "no activity for clock $clock in $activity_file"
}
set clock_rate [lindex $::so::activity($clock) 0]
if {!($clock_rate > 0)} {
  fail "clock $clock does not toggle"
}

set table_file [file join $power_dir instances.tsv]
if {[catch {open $table_file r} channel]} {
  fail $channel
}
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected columns in $table_file: $header"
}

set groups {
  flops_clocked   "flip-flops clocked every cycle"
  flops_partly    "flip-flops clocked part of the time"
  flops_still     "flip-flops still behind their gates"
  clock_tree      "clock tree"
  clock_gates     "clock gates"
  logic           "logic"
  buffers         "buffers"
  hold_buffers    "hold buffers"
  macros          "macros (Liberty only)"
}
foreach {key label} $groups {
  set power($key) 0.0
  set count($key) 0
  set leakage($key) 0.0
}

# flip-flops by unit: the instance's hierarchy with its indices folded
proc unit_of {instance} {
  set path [split $instance .]
  set unit [join [lrange $path 0 end-1] .]
  if {$unit eq ""} {
    return top
  }
  return [regsub -all {\[[0-9]+\]} $unit {[]}]
}

set lines 0
while {[gets $channel line] >= 0} {
  incr lines
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "line [expr {$lines + 1}] of $table_file has [llength $fields] fields"
  }
  lassign $fields instance cell internal switching leak total
  if {![string is double -strict $total] || ![string is double -strict $leak]} {
    fail "line [expr {$lines + 1}] of $table_file: no power figure"
  }
  set milliwatts [expr {$total * 1e3}]
  set cell_type [regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $cell {}]

  if {[string match fakeram* $cell]} {
    set group macros
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell_type]} {
    set pin $instance.CLK
    if {![info exists ::so::activity($pin)]} {
      fail "no clock activity for $instance"
    }
    set rate [lindex $::so::activity($pin) 0]
    if {$rate >= 0.99 * $clock_rate} {
      set group flops_clocked
    } elseif {$rate > 0} {
      set group flops_partly
    } else {
      set group flops_still
    }
    set unit [unit_of $instance]
    if {![info exists unit_count($unit)]} {
      foreach key {flops_clocked flops_partly flops_still} {
        set unit_count($unit,$key) 0
      }
      set unit_count($unit) 0
      set unit_power($unit) 0.0
    }
    incr unit_count($unit)
    incr unit_count($unit,$group)
    set unit_power($unit) [expr {$unit_power($unit) + $milliwatts}]
  } elseif {[string match ICG* $cell_type]} {
    set group clock_gates
  } elseif {[string match clkbuf* $instance] || [string match clkload* $instance] || [string match clkinv* $instance]} {
    set group clock_tree
  } elseif {[string match hold* $instance]} {
    set group hold_buffers
  } elseif {[regexp {^(BUF|HB)} $cell_type]} {
    set group buffers
  } else {
    set group logic
  }
  set power($group) [expr {$power($group) + $milliwatts}]
  set leakage($group) [expr {$leakage($group) + $leak * 1e3}]
  if {$milliwatts > 0 || $group ne "logic"} {
    incr count($group)
  }
}
close $channel
if {$lines == 0} {
  fail "$table_file holds no instance"
}

# groups
set cells 0.0
set all 0.0
puts [format "%-40s %9s %10s %10s" group instances mW "leakage mW"]
foreach {key label} $groups {
  puts [format "%-40s %9d %10.2f %10.3f" $label $count($key) $power($key) $leakage($key)]
  set all [expr {$all + $power($key)}]
  if {$key ne "macros"} {
    set cells [expr {$cells + $power($key)}]
  }
}
puts [format "%-40s %9s %10.2f" "cells (all but macros)" "" $cells]
puts [format "%-40s %9s %10.2f" "all (Liberty, without macro access power)" "" $all]
puts ""

# flip-flops by unit, largest first
puts [format "%-52s %6s %8s %7s %6s %8s" unit flops clocked partly still mW]
foreach unit [lsort -command {apply {{a b} {
  expr {$::unit_power($a) < $::unit_power($b) ? 1 : ($::unit_power($a) > $::unit_power($b) ? -1 : 0)}
}}} [array names unit_power]] {
  puts [format "%-52s %6d %8d %7d %6d %8.3f" $unit $unit_count($unit) $unit_count($unit,flops_clocked) \
    $unit_count($unit,flops_partly) $unit_count($unit,flops_still) $unit_power($unit)]
}
