source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(CONGESTION_DEF)

# gcell capacity and usage as the router left them
set grid [[ord::get_db_block] getGCellGrid]
set tech [ord::get_db_tech]
set data [open $::env(CONGESTION_DATA)]
while {[gets $data line] >= 0} {
  lassign $line name x y capacity usage
  set layer [$tech findLayer $name]
  $grid setCapacity $layer $x $y $capacity
  $grid setUsage $layer $x $y $usage
}
close $data
gui::set_heatmap Routing rebuild

# heat map over the macros
# Blocked tracks count as used, so the macros and the notch read high.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# runs/fmb_congestion.png (make picture-congestion)
# It is drawn at its final width so that the legend stays legible.
lassign [outline [ord::get_db_block]] side
save_image -area [list 0 0 $side $side] -width 800 $::env(PICTURE_PNG)
