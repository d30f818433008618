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
foreach pin $release_pins {
  lassign $pin name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}
