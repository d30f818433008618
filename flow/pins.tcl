set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
# The west edge of the upper arm below the bank field takes clocks, resets,
# test, register port and the west link. North and east links run along
# their edges outside the macros, the south link between the notch and the
# right bank field.
set upper_field_bottom $side
set right_field_left $side
set right_field_top 0
set descriptor_right 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {$name eq $bank_cell && [$box yMin] > $notch * $dbu} {
    set upper_field_bottom [expr {min($upper_field_bottom, double([$box yMin]) / $dbu)}]
  }
  if {$name eq $bank_cell && [$box yMax] < $notch * $dbu} {
    set right_field_left [expr {min($right_field_left, double([$box xMin]) / $dbu)}]
    set right_field_top [expr {max($right_field_top, double([$box yMax]) / $dbu)}]
  }
  if {$name eq $descriptor_cell} {
    set descriptor_right [expr {max($descriptor_right, double([$box xMax]) / $dbu)}]
  }
}
set edge_gap 2.0

set west_ports {clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode}
lappend west_ports {*}[bus scan_in 16] {*}[bus scan_out 16]
lappend west_ports reg_req reg_we reg_ack {*}[bus reg_addr 16] {*}[bus reg_wdata 32] {*}[bus reg_rdata 32]
foreach direction {rx tx} {
  lappend west_ports {*}[bus link_w_${direction}_data 32] {*}[bus link_w_${direction}_color 5] \
    link_w_${direction}_valid link_w_${direction}_credit
}
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$notch + $edge_gap}]-[expr {$upper_field_bottom - $edge_gap}]

foreach {link edge from to} [list \
    n top [expr {$descriptor_right + $edge_gap}] [expr {$side - $edge_gap}] \
    e right [expr {$right_field_top + $edge_gap}] [expr {$side - $edge_gap}] \
    s bottom [expr {$notch + $edge_gap}] [expr {$right_field_left - $edge_gap}]] {
  set ports {}
  foreach direction {rx tx} {
    lappend ports {*}[bus link_${link}_${direction}_data 32] {*}[bus link_${link}_${direction}_color 5] \
      link_${link}_${direction}_valid link_${link}_${direction}_credit
  }
  set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -write_pin_placement [file join $place_dir pin_placement.tcl]
