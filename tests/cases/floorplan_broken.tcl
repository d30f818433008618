source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]

# one bank turned on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_cell} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName]"
    break
  }
}

# the north link valid moved to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm link_n_tx_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set y [expr {([$die yMax] + [$die yMin]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 192}] $y [$die xMax] [expr {$y + 24}]
puts "moved link_n_tx_valid"

write_def $::env(BROKEN_DEF)
