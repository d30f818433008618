source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(PICTURE_DEF)

# signal wires dim, macros and hub cells highlighted
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Layers/*" color "#383838"
puts "macros: [select -type Inst -name *.u_macro -highlight 1]"
puts "hub cells: [select -type Inst -name u_local_store.u_hub.* -highlight 0]"
gui::clear_selections

# full-size picture for runs/fmb_routed.png (make picture-routed)
# The area is given because no window is shown.
lassign [outline [ord::get_db_block]] side
save_image -area [list 0 0 $side $side] -resolution $picture_resolution $::env(PICTURE_PNG)
