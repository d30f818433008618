set block [ord::get_db_block]
lassign [outline $block] side notch

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# core port order
# Pins start at the notch corner and run away from it, one port after the
# other, lowest bit first. Loads take the notch's north edge, the store and
# the task port its east edge.
set notch_north_order {}
foreach port {core_ld0 core_ld1} {
  lappend notch_north_order ${port}_valid ${port}_ready
  lappend notch_north_order {*}[bus ${port}_addr 13]
  lappend notch_north_order ${port}_rvalid
  lappend notch_north_order {*}[bus ${port}_rdata 64]
}
set notch_east_order {core_st_valid core_st_ready}
lappend notch_east_order {*}[bus core_st_addr 13] {*}[bus core_st_data 64]
lappend notch_east_order core_task_valid core_task_ready
lappend notch_east_order {*}[bus core_task_id 6] {*}[bus core_task_entry 24]

# Pin centres sit on a routing track and half a pin inside the die.
set track_offset 0.012
set track_pitch 0.048
set position [expr {$notch - $core_pin_corner_gap}]
foreach name $notch_north_order {
  set x [expr {$track_offset + floor(($position - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer [lindex $pin_layers_vertical 0] \
    -location [list $x [expr {$notch + $core_pin_inset + $core_pin_length / 2}]] -pin_size [list 0.024 $core_pin_length]
  set position [expr {$position - $core_pin_pitch}]
}
set position [expr {$notch - $core_pin_corner_gap}]
foreach name $notch_east_order {
  set y [expr {$track_offset + floor(($position - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer [lindex $pin_layers_horizontal 0] \
    -location [list [expr {$notch + $core_pin_inset + $core_pin_length / 2}] $y] -pin_size [list $core_pin_length 0.024]
  set position [expr {$position - $core_pin_pitch}]
}

# edge groups
# The links, clocks, resets, test and register ports keep the shapes of
# release 1.0. The pin placer chose them there within the edge regions
# (the west edge of the upper arm below the bank field, and the north, east
# and south links along their edges outside the macros). Run on a later
# netlist it moves them, so they are placed from pins_release_1_0.tcl.
source [file join $flow_dir pins_release_1_0.tcl]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# edges of the release-1.0 shapes
set release_side 0
foreach pin $release_pins {
  set release_side [expr {max($release_side, [lindex $pin 4], [lindex $pin 5])}]
}
proc release_edge {x1 y1 x2 y2} {
  global release_side
  if {$x1 == 0} {
    return west
  } elseif {$x2 == $release_side} {
    return east
  } elseif {$y1 == 0} {
    return south
  }
  return north
}

# moved edges
# An edge with a span in the settings has its pins spread over that span in
# the order of release 1.0. Each pin keeps its layer and size, its centre
# goes onto the next free track of its layer, two tracks from the pin before
# it on that layer and beyond the pin before it on the edge.
set side_dbu [expr {round($side * $dbu)}]
set shift [expr {$side_dbu - $release_side}]
set shapes {}
foreach pin $release_pins {
  lassign $pin name layer x1 y1 x2 y2
  set edge [release_edge $x1 $y1 $x2 $y2]
  if {$edge eq "east"} {
    set x1 [expr {$x1 + $shift}]
    set x2 [expr {$x2 + $shift}]
  } elseif {$edge eq "north"} {
    set y1 [expr {$y1 + $shift}]
    set y2 [expr {$y2 + $shift}]
  }
  lappend shapes [list $name $layer $x1 $y1 $x2 $y2 $edge]
}
proc track_grid {layer edge} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  return [list [lindex $origins 0] [expr {[lindex $origins 1] - [lindex $origins 0]}]]
}
foreach {edge span} $edge_pin_spans {
  set along [expr {$edge in {west east} ? {3 5} : {2 4}}]
  lassign $along low_index high_index
  set entries {}
  set low ""
  set high ""
  foreach shape $shapes {
    if {[lindex $shape 6] ne $edge} {
      continue
    }
    set centre [expr {([lindex $shape $low_index] + [lindex $shape $high_index]) / 2.0}]
    lappend entries [list $centre $shape]
    set low [expr {$low eq "" ? $centre : min($low, $centre)}]
    set high [expr {$high eq "" ? $centre : max($high, $centre)}]
  }
  lassign $span to_low to_high

  # The tracks push pins on, so the spread is narrowed until the last pin
  # ends inside the span.
  set spread_high $to_high
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    set scale [expr {($spread_high - $to_low) * $dbu / ($high - $low)}]
    set previous -1
    array unset last_on_layer
    set moved {}
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry centre shape
      set layer [lindex $shape 1]
      lassign [track_grid $layer $edge] track_origin track_pitch
      set target [expr {$to_low * $dbu + ($centre - $low) * $scale}]
      set target [expr {max($target, $previous + 1)}]
      if {[info exists last_on_layer($layer)]} {
        set target [expr {max($target, $last_on_layer($layer) + 2 * $track_pitch)}]
      }
      set position [expr {$track_origin + int(ceil(($target - $track_origin) / double($track_pitch))) * $track_pitch}]
      set half [expr {([lindex $shape $high_index] - [lindex $shape $low_index]) / 2}]
      set shape [lreplace $shape $low_index $low_index [expr {$position - $half}]]
      set shape [lreplace $shape $high_index $high_index [expr {$position + $half}]]
      set previous $position
      set last_on_layer($layer) $position
      lappend moved $shape
    }
    set overrun [expr {$previous / double($dbu) - $to_high}]
    if {$overrun <= 0} {
      break
    }
    set spread_high [expr {$spread_high - $overrun - 0.1}]
  }
  if {$overrun > 0} {
    error "pins: the $edge edge's pins end at [expr {$previous / double($dbu)}] um, beyond its span $span"
  }
  set kept {}
  foreach shape $shapes {
    if {[lindex $shape 6] ne $edge} {
      lappend kept $shape
    }
  }
  set shapes [concat $kept $moved]
}

foreach shape $shapes {
  lassign $shape name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
