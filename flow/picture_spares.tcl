source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(PICTURE_DEF)

# layout dim, clusters and revision ties highlighted
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Layers/*" color "#383838"
puts "spare cells: [select -type Inst -name ${spare_prefix}* -highlight 1]"
puts "revision ties: [select -type Inst -name u_register_decode.u_revision.* -highlight 4]"
gui::clear_selections

# Clusters are one row high and the ties a few sites wide, too small to
# see at the picture's size, so rings mark them.
proc group_boxes {pattern} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend boxes $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set result {}
  dict for {group corners} $boxes {
    set xs {}
    set ys {}
    foreach {x1 y1 x2 y2} $corners {
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    lappend result [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  return $result
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach box [group_boxes "^${spare_prefix}(\[0-9\]+)_"] {
  lassign $box x1 y1 x2 y2
  add_label -position [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -anchor center -color yellow -size 36 "\u25cb"
}
# spares that a metal-only change uses, from its stage's list
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  set used {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) \S+ \d+ } $line -> name]} {
      lappend used $name
    }
  }
  close $channel
  foreach name $used {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color cyan -size 60 "\u25cb"
  }
  if {[llength $used]} {
    set box [[[ord::get_db_block] findInst [lindex $used 0]] getBBox]
    add_label -position [list [expr {[$box xMax] / double($dbu) + 5.0}] [expr {[$box yMin] / double($dbu) - 4.0}]] \
      -anchor "left center" -color cyan -size 40 "used"
  }
  puts "used spares marked: [llength $used]"
}
foreach box [group_boxes "^(u_register_decode\\.u_revision)\\."] {
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0 / $dbu}]
  set y [expr {($y1 + $y2) / 2.0 / $dbu}]
  add_label -position [list $x $y] -anchor center -color magenta -size 100 "\u25cb"
  add_label -position [list [expr {$x + 7.0}] $y] -anchor "left center" -color magenta -size 40 revision
}

# full-size picture for runs/fmb_spares.png (make picture-spares)
lassign [outline [ord::get_db_block]] side
save_image -area [list 0 0 $side $side] -resolution $picture_resolution $::env(PICTURE_PNG)
