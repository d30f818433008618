set rails {VDD VSS}
# cells within this distance in um are counted as the node's neighbours
set neighbour_radius 5.0
# bank channels are 8 um wide
set channel_width 12.0
set macro_reach 20.0
set listed_cells [expr {[info exists ::env(DROP_CELLS)] ? $::env(DROP_CELLS) : 5}]
# cells below this power in W only share a node with the cell that loads it
set listed_power 1e-6

proc fail {message} {
  puts stderr "drop record: $message"
  exit 2
}

if {![info exists ::env(DROP_RUN)] || $::env(DROP_RUN) eq ""} {
  fail "DROP_RUN names no sign-off output folder"
}
set run_dir $::env(DROP_RUN)
set ir_dir [file join $run_dir ir]

proc open_input {path} {
  if {[catch {open $path r} channel]} {
    fail $channel
  }
  return $channel
}

# solver report
proc read_report {path} {
  set channel [open_input $path]
  set text [read $channel]
  close $channel
  set figures {}
  foreach {key label pattern} {
    supply "supply voltage" {^Supply voltage\s*:\s*(\S+) V\s*$}
    worst "worst drop" {^Worstcase IR drop\s*:\s*(\S+) V\s*$}
    percent "drop percentage" {^Percentage drop\s*:\s*(\S+) %\s*$}
  } {
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
      fail "no $label in $path"
    }
    dict set figures $key $value
  }
  return $figures
}

foreach rail $rails {
  set report($rail) [read_report [file join $ir_dir $rail.log]]
}
# the percentage is of the power rail's supply, also for the ground rail
set nominal 0.0
foreach rail $rails {
  set nominal [expr {max($nominal, [dict get $report($rail) supply])}]
}
if {!($nominal > 0)} {
  fail "no rail of $ir_dir has a supply above 0 V"
}

# cell power in the window
# A run of the drop alone may leave no power table, and the node is then
# placed without the load around it. The table holds Liberty power only,
# without the macros' access power.
set table_file [file join $run_dir power instances.tsv]
set have_power [file exists $table_file]
if {$have_power} {
  set channel [open_input $table_file]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected columns in $table_file: $header"
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "line $line_number of $table_file is no instance row"
    }
    lassign $fields instance cell - - - total
    if {$total > 0} {
      set watts($instance) $total
      set master($instance) $cell
    }
  }
  close $channel
  if {[array size watts] == 0} {
    fail "$table_file holds no instance that draws power"
  }
}

# node voltages
# Every line is one pin of one instance. Only the worst node and the worst
# pin of each powered instance are kept.
proc read_nodes {rail path supply} {
  global watts
  upvar #0 pins_$rail pins
  array unset pins
  set channel [open_input $path]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected columns in $path: $header"
  }
  set worst {}
  set worst_drop -1.0
  set worst_powered 0
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "line $line_number of $path has [llength $fields] fields"
    }
    lassign $fields instance terminal layer x y voltage
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
      fail "line $line_number of $path: no location or voltage"
    }
    set drop [expr {abs($supply - $voltage)}]
    set name [string map {\\ {}} $instance]
    # of the pins at one node, a cell that draws current names it
    if {$drop > $worst_drop || ($drop == $worst_drop && [info exists watts($name)] && !$worst_powered)} {
      set worst_drop $drop
      set worst [list $instance $terminal $layer $x $y $drop]
      set worst_powered [info exists watts($name)]
    }
    if {[info exists watts($name)] && (![info exists pins($name)] || $drop > [lindex $pins($name) 2])} {
      set pins($name) [list $x $y $drop $instance]
    }
  }
  close $channel
  if {$line_number == 1} {
    fail "$path holds no node"
  }
  return $worst
}

foreach rail $rails {
  set path [file join $ir_dir $rail.voltage.csv]
  set worst($rail) [read_nodes $rail $path [dict get $report($rail) supply]]
  set file_drop [lindex $worst($rail) end]
  set report_drop [dict get $report($rail) worst]
  # The report rounds to three digits. A larger gap means a cut file or
  # files of two different runs.
  if {abs($file_drop - $report_drop) > 0.01 * $report_drop} {
    fail [format "worst node of %s is %.3f mV, the report says %.3f mV" $path \
      [expr {$file_drop * 1e3}] [expr {$report_drop * 1e3}]]
  }
}

# layout
set layout_file [file join $run_dir layout final.odb]
if {![file readable $layout_file]} {
  fail "no readable layout $layout_file"
}
if {[catch {read_db $layout_file} message]} {
  fail "cannot read $layout_file: $message"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# inner corner of the L, the die vertex off its bounding box
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

proc arm_of {x y} {
  global notch
  if {$notch eq ""} {
    return "no notch"
  }
  lassign $notch notch_x notch_y
  if {$x < $notch_x} {
    return "upper arm, west of the notch corner"
  }
  if {$y < $notch_y} {
    return "right arm, south of the notch corner"
  }
  return "northeast quadrant, where the arms meet"
}

# macros
proc macro_name {instance} {
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} $instance -> bank]} {
    return "bank $bank"
  }
  return [regsub {\.u_macro$} [string map {\\ {}} $instance] {}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [macro_name [$inst getName]] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# A node between two macros of one row lies in their channel. Elsewhere
# the nearest macro within reach is named.
proc macro_context {x y} {
  global macros channel_width macro_reach
  set west {}
  set east {}
  set nearest {}
  set nearest_gap $macro_reach
  foreach macro $macros {
    lassign $macro name x_min y_min x_max y_max
    if {$y >= $y_min && $y <= $y_max} {
      if {$x_max <= $x && ($west eq "" || $x_max > [lindex $west 1])} {
        set west [list $name $x_max]
      }
      if {$x_min >= $x && ($east eq "" || $x_min < [lindex $east 1])} {
        set east [list $name $x_min]
      }
    }
    set dx [expr {max($x_min - $x, 0.0, $x - $x_max)}]
    set dy [expr {max($y_min - $y, 0.0, $y - $y_max)}]
    set gap [expr {hypot($dx, $dy)}]
    if {$gap == 0} {
      return "over $name"
    }
    if {$gap < $nearest_gap} {
      set nearest_gap $gap
      set side [expr {$y > $y_max ? "north" : ($y < $y_min ? "south" : "")}]
      append side [expr {$x > $x_max ? "east" : ($x < $x_min ? "west" : "")}]
      set nearest [format "%.2f um %s of %s" $gap $side $name]
    }
  }
  if {$west ne "" && $east ne "" && [lindex $east 1] - [lindex $west 1] <= $channel_width} {
    return [format "channel between %s and %s (%.2f um wide)" [lindex $west 0] [lindex $east 0] \
      [expr {[lindex $east 1] - [lindex $west 1]}]]
  }
  if {$nearest eq ""} {
    return "no macro within $macro_reach um"
  }
  return $nearest
}

# M9 pins, where the solver holds the supply, M1 rails and the stacks
# that rise from M2
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "$layout_file has no net $rail"
  }
  set sources($rail) {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend sources($rail) [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
      }
    }
  }
  if {[llength $sources($rail)] == 0} {
    fail "net $rail has no M9 pin in $layout_file"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set y_key [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend stacks($rail,$y_key) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rail_wires($rail,$y_key) [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
      }
    }
  }
}

# strap pitch of one net, the smallest gap between its straps
proc strap_pitch {rail} {
  global sources
  set centres [lsort -real -unique [lmap box $sources($rail) {
    expr {([lindex $box 0] + [lindex $box 2]) / 2.0}
  }]]
  set pitch ""
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    set gap [expr {$right - $left}]
    if {$gap > 0.01 && ($pitch eq "" || $gap < $pitch)} {
      set pitch $gap
    }
  }
  return $pitch
}

proc nearest_source {rail x y} {
  global sources
  set best ""
  foreach box $sources($rail) {
    lassign $box x_min y_min x_max y_max
    set distance [expr {hypot(max($x_min - $x, 0.0, $x - $x_max), max($y_min - $y, 0.0, $y - $y_max))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {($x_min + $x_max) / 2.0}]]
    }
  }
  return $best
}

# the M1 rail under a node and the nearest stack on it
proc feed_of {rail x y} {
  global stacks rail_wires dbu
  set y_key [expr {round($y * $dbu)}]
  if {![info exists rail_wires($rail,$y_key)]} {
    return {}
  }
  set span {}
  foreach wire $rail_wires($rail,$y_key) {
    lassign $wire x_min x_max
    if {$x >= $x_min - 1e-6 && $x <= $x_max + 1e-6} {
      set span $wire
    }
  }
  if {$span eq ""} {
    return {}
  }
  set nearest ""
  set count 0
  if {[info exists stacks($rail,$y_key)]} {
    foreach stack_x $stacks($rail,$y_key) {
      if {$stack_x >= [lindex $span 0] && $stack_x <= [lindex $span 1]} {
        incr count
        if {$nearest eq "" || abs($stack_x - $x) < abs($nearest - $x)} {
          set nearest $stack_x
        }
      }
    }
  }
  return [list {*}$span $count $nearest]
}

proc feed_text {rail x y} {
  set feed [feed_of $rail $x $y]
  if {$feed eq ""} {
    return "no M1 rail of $rail under the node"
  }
  lassign $feed rail_start rail_end count nearest
  if {$count == 0} {
    return [format "M1 rail %.2f to %.2f with no stack to M9" $rail_start $rail_end]
  }
  return [format "%.2f um along the rail to the stack at x %.2f (M1 rail %.2f to %.2f, %d stack%s)" \
    [expr {abs($nearest - $x)}] $nearest $rail_start $rail_end $count [expr {$count == 1 ? "" : "s"}]]
}

proc unit_of {instance} {
  set unit [join [lrange [split $instance .] 0 end-1] .]
  return [expr {$unit eq "" ? "top level" : $unit}]
}

# report
foreach rail $rails {
  array unset pins
  array set pins [array get pins_$rail]
  lassign $worst($rail) instance terminal layer x y drop
  set name [string map {\\ {}} $instance]
  set percent [expr {100.0 * $drop / $nominal}]
  set pitch [strap_pitch $rail]
  lassign [nearest_source $rail $x $y] source_distance source_x

  puts [format "%s: worst drop %.3f mV, %.2f%% of %.2f V (solver report %.2f mV, %.2f%%)" $rail \
    [expr {$drop * 1e3}] $percent $nominal [expr {[dict get $report($rail) worst] * 1e3}] \
    [dict get $report($rail) percent]]
  if {[info exists watts($name)]} {
    set cell [format "%s, %s, %.1f uW" $name $master($name) [expr {$watts($name) * 1e6}]]
  } elseif {$have_power} {
    set cell "$name, no power"
  } else {
    set cell $name
  }
  puts [format "  %-14s %s at (%.3f, %.3f) um, pin %s of %s" node $layer $x $y $terminal $cell]
  puts [format "  %-14s %s" floorplan [arm_of $x $y]]
  puts [format "  %-14s %s" macros [macro_context $x $y]]
  puts [format "  %-14s nearest M9 pin of %s %.2f um away (strap at x %.2f, pitch %.2f um)" supply $rail \
    $source_distance $source_x $pitch]
  puts [format "  %-14s %s" feed [feed_text $rail $x $y]]

  if {!$have_power} {
    puts [format "  %-14s no %s, so no load figures" load $table_file]
    puts ""
    continue
  }

  # load on the node's own rail, and the cells around it
  set rail_power 0.0
  set area_power 0.0
  set area_cells 0
  array unset unit_power
  foreach other [array names pins] {
    lassign $pins($other) other_x other_y
    set power $watts($other)
    if {abs($other_y - $y) < 1e-4 && abs($other_x - $x) <= $pitch} {
      set rail_power [expr {$rail_power + $power}]
    }
    if {hypot($other_x - $x, $other_y - $y) <= $neighbour_radius} {
      set area_power [expr {$area_power + $power}]
      incr area_cells
      set unit [unit_of $other]
      if {![info exists unit_power($unit)]} {
        set unit_power($unit) 0.0
      }
      set unit_power($unit) [expr {$unit_power($unit) + $power}]
    }
  }
  set own_power [expr {[info exists watts($name)] ? $watts($name) : 0.0}]
  puts [format "  %-14s %.1f uW (%.1f uA) within %.2f um along the rail, %.0f%% of it in the node's cell" "rail load" \
    [expr {$rail_power * 1e6}] [expr {$rail_power / $nominal * 1e6}] $pitch \
    [expr {$rail_power > 0 ? 100.0 * $own_power / $rail_power : 0.0}]]
  set units [lsort -real -decreasing -stride 2 -index 1 [array get unit_power]]
  set unit_text [join [lmap {unit power} [lrange $units 0 5] {format "%s %.1f uW" $unit [expr {$power * 1e6}]}] ", "]
  puts [format "  %-14s %d powered cells, %.1f uW within %.1f um: %s" neighbours $area_cells \
    [expr {$area_power * 1e6}] $neighbour_radius $unit_text]

  # the powered cells with the largest drop
  set ranked {}
  foreach {other record} [array get pins] {
    if {$watts($other) >= $listed_power} {
      lappend ranked [list $other [lindex $record 2]]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  puts [format "  %-40s %-22s %7s %7s %18s %8s  %s" cell master uW mV location "feed um" macros]
  foreach entry [lrange $ranked 0 [expr {$listed_cells - 1}]] {
    set other [lindex $entry 0]
    lassign $pins($other) other_x other_y other_drop
    set feed [feed_of $rail $other_x $other_y]
    set feed_distance [expr {[llength $feed] == 4 && [lindex $feed 3] ne "" ? \
      [format %.2f [expr {abs([lindex $feed 3] - $other_x)}]] : "-"}]
    puts [format "  %-40s %-22s %7.1f %7.3f %18s %8s  %s" $other $master($other) [expr {$watts($other) * 1e6}] \
      [expr {$other_drop * 1e3}] [format "(%.2f, %.2f)" $other_x $other_y] $feed_distance \
      [macro_context $other_x $other_y]]
  }
  puts ""
}

foreach rail $rails {
  lassign $worst($rail) instance terminal layer x y drop
  puts [format "worst drop: %s %.3f mV %.2f%% at (%.3f, %.3f) %s, %s, %s" $rail [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $nominal}] $x $y $layer [arm_of $x $y] [macro_context $x $y]]
}
