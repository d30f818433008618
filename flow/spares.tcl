set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell locations after global placement
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend cell_points [centre $inst]
}

# SRAM clock pins
# The tree stage moves each SRAM's clock gate beside its macro's clock pin,
# far from where placement left it, so a layout can ask for the pins to be
# covered too.
if {$spare_macro_clock_pin ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend cell_points [centre [$inst findITerm $spare_macro_clock_pin]]
    }
  }
}

# free row space
# Taps and macros are fixed by now, so each row's free intervals are its
# extent less the fixed cells in it.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach fixed $fixed_boxes {
    if {[$fixed yMin] >= [$box yMax] || [$fixed yMax] <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach interval $free {
      lassign $interval low high
      if {[$fixed xMax] <= $low || [$fixed xMin] >= $high} {
        lappend cut $interval
        continue
      }
      if {[$fixed xMin] > $low} {
        lappend cut [list $low [$fixed xMin]]
      }
      if {[$fixed xMax] < $high} {
        lappend cut [list [$fixed xMax] $high]
      }
    }
    set free $cut
  }
  lappend rows [list [$box yMin] [$box xMin] $row $free]
}

# slot of a given width on the nearest row, to the left of the target if possible
set site_step [expr {round($site_width * $dbu)}]
proc take_slot {x y width} {
  global rows site_step dbu
  set best {}
  set best_cost {}
  set index 0
  foreach entry $rows {
    lassign $entry row_y row_x row free
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 30 * $dbu} {
      incr index
      continue
    }
    set slot 0
    foreach interval $free {
      lassign $interval low high
      set start [expr {$x - $width / 2}]
      set start [expr {max($low, min($start, $high - $width))}]
      set start [expr {$row_x + (($start - $row_x + $site_step - 1) / $site_step) * $site_step}]
      if {$start + $width > $high} {
        incr slot
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $slot $start]
      }
      incr slot
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free row space of [expr {double($width) / $dbu}] um near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  lassign $best index slot start
  lassign [lindex $rows $index] row_y row_x row free
  lassign [lindex $free $slot] low high
  set remaining [lreplace $free $slot $slot]
  if {$start > $low} {
    lappend remaining [list $low $start]
  }
  if {$start + $width < $high} {
    lappend remaining [list [expr {$start + $width}] $high]
  }
  lset rows $index [list $row_y $row_x $row $remaining]
  return [list $start $row_y [$row getOrient]]
}

proc place_fixed {insts x y orient} {
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
}

# revision ties in pairs
# Each bit's unconnected tie sits beside the one that drives it, so a metal
# change moves the bit's wire from one cell to the next.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp $revision_tie_regexp [$inst getName] -> bit]} {
    continue
  }
  lappend revision_bits($bit) $inst
}
foreach bit [lsort -integer [array names revision_bits]] {
  set driver ""
  foreach inst $revision_bits($bit) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driver $inst
      }
    }
  }
  if {[llength $revision_bits($bit)] != 2 || $driver eq ""} {
    error "spares: revision bit $bit has [llength $revision_bits($bit)] tie cells and driver '$driver'"
  }
  set width 0
  foreach inst $revision_bits($bit) {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [centre $driver] x y
  lassign [take_slot $x $y $width] x y orient
  place_fixed $revision_bits($bit) $x $y $orient
  incr pairs
}
if {$pairs != 8} {
  error "spares: found $pairs revision bits, not 8"
}
puts "spares: 8 revision tie pairs placed"

# cluster targets
# Each unit that a late change is likely to touch gets clusters at the
# centres of its registers, split along its longer side. Clusters are then
# added wherever placed cells lie farther than the reach from all of them.
proc group_centres {points count} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $sorted $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set size [expr {$last - $first + 1}]
    lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  return $centres
}

set targets {}
foreach {pattern per_group} $spare_priority_units {
  array unset unit_points
  foreach inst [$block getInsts] {
    if {[regexp "^$pattern" [$inst getName] group]} {
      lappend unit_points($group) [centre $inst]
    }
  }
  if {[array size unit_points] == 0} {
    error "spares: no register matches $pattern"
  }
  foreach group [lsort [array names unit_points]] {
    lappend targets {*}[group_centres $unit_points($group) $per_group]
  }
}
set priority_count [llength $targets]

proc nearest_distance {point centres} {
  lassign $point x y
  set best 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

# Each cell keeps its distance to the nearest target, so a new target
# updates the list once.
set reach [expr {$spare_reach * $dbu}]
set distances {}
foreach point $cell_points {
  lappend distances [nearest_distance $point $targets]
}
while {1} {
  set farthest_distance [tcl::mathfunc::max {*}$distances]
  if {$farthest_distance <= $reach} {
    break
  }
  set target [lindex $cell_points [lsearch -exact -real $distances $farthest_distance]]
  lappend targets $target
  lassign $target tx ty
  set index 0
  foreach point $cell_points distance $distances {
    lassign $point x y
    set new [expr {hypot($x - $tx, $y - $ty)}]
    if {$new < $distance} {
      lset distances $index $new
    }
    incr index
  }
}

# clusters
set cluster_width 0
foreach {master_name role} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  incr cluster_width [$master getWidth]
}
set tie_low_master [$db findMaster $spare_tie_low]
set tie_high_master [$db findMaster $spare_tie_high]
incr cluster_width [expr {[$tie_low_master getWidth] + [$tie_high_master getWidth]}]

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set cluster 0
foreach target $targets {
  lassign $target x y
  set prefix "${spare_prefix}${cluster}_"
  set tie_low [odb::dbInst_create $block $tie_low_master "${prefix}tie_low"]
  set tie_high [odb::dbInst_create $block $tie_high_master "${prefix}tie_high"]
  set low_net [odb::dbNet_create $block "${prefix}low"]
  [$tie_low findITerm L] connect $low_net
  set insts [list $tie_low $tie_high]
  foreach {master_name role} $spare_cluster {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}$role"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $enable_net}
        SI {}
        default {$iterm connect $low_net}
      }
    }
    lappend insts $inst
  }
  lassign [take_slot $x $y $cluster_width] x y orient
  place_fixed $insts $x $y $orient
  $low_net setDoNotTouch 1
  incr cluster
}

# A spare flop must stay free for the tree builder, which stops on one that
# is marked untouchable. The tree stage marks it once the tree stands.
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}
global_connect

set area 0.0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d clusters (%d beside the named units), %.1f um2, %.1f um wide each" \
  $cluster $priority_count $area [expr {double($cluster_width) / $dbu}]]
