source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir libraries.tcl]
file mkdir $place_dir

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_verilog $netlist
link_design $design

# cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# side of the square outline
# The core is the L inside a margin, so the side grows in steps until the
# netlist fills no more than the start utilization of it.
proc core_l_area {side notch margin} {
  return [expr {($side - 2 * $margin) ** 2 - $notch ** 2}]
}
set side [snap_up [expr {sqrt(($cell_area + $macro_area) / $start_utilization / (1 - $notch_share ** 2))}] $outline_step]
while {1} {
  set notch [snap [expr {$notch_share * $side}] [expr {2 * $row_height}]]
  if {($cell_area + $macro_area) / [core_l_area $side $notch $core_margin] <= $start_utilization} {
    break
  }
  set side [expr {$side + $outline_step}]
}
if {$outline_side ne ""} {
  set side [snap_up $outline_side $outline_step]
  set notch [snap [expr {$notch_share * $side}] [expr {2 * $row_height}]]
}
set utilization [expr {($cell_area + $macro_area) / [core_l_area $side $notch $core_margin]}]
puts [format "outline: side %.3f um, notch %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $side $notch $cell_area $macro_area [expr {100 * $utilization}]]

# L-shaped die and core
set m $core_margin
set die_polygon [list $notch 0 $side 0 $side $side 0 $side 0 $notch $notch $notch]
set core_polygon [list [expr {$notch + $m}] $m [expr {$side - $m}] $m [expr {$side - $m}] [expr {$side - $m}] \
  $m [expr {$side - $m}] $m [expr {$notch + $m}] [expr {$notch + $m}] [expr {$notch + $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

# notch keep-outs
# The notch holds the compute core at the top level: rows found in it are
# removed, and a placement blockage and an obstruction on every layer keep
# cells, wires and supply shapes out. The polygon floorplan makes blockages of
# its own, but they are not written to DEF, so these are added. The
# obstructions stop short of the notch's inner edges to keep their spacing
# to the core port pins there.
set notch_dbu [expr {round($notch * $dbu)}]
set keepout_dbu [expr {round(($notch - $notch_keepout_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $notch_dbu && [$box yMin] < $notch_dbu} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block 0 0 $notch_dbu $notch_dbu
set tech [ord::get_db_tech]
foreach layer_name $notch_keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] 0 0 $keepout_dbu $keepout_dbu
}

# routing layers
# The range is also kept in the database for the later stages.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] lowest highest
$block setMinRoutingLayer [[$tech findLayer $lowest] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $highest] getRoutingLevel]

write_db [file join $place_dir 1_floorplan.odb]
