source [file join [file dirname [info script]] .. flow settings.tcl]

# The outline was sized at the first RTL freeze so that the synthesized
# netlist, before taps, scan and repair, fills the start utilization of the
# L-shaped core. Steps of the outline move the figure by about half a
# point, so it may lie up to one point below the target. The outline is
# frozen since, and a later netlist may lie less than half a point above
# the target, where the figure still rounds to it.
set tolerance 0.01
set tolerance_above 0.005

proc fail {message} {
  puts "start utilization: FAIL $message"
  exit 1
}
foreach name {FLOORPLAN_DEF NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
  }
}

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(FLOORPLAN_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core of the placed outline
# The die polygon is read from the DEF text, since the database keeps
# only its bounding box.
set channel [open $::env(FLOORPLAN_DEF)]
set xs {}
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> coordinates]} {
    foreach {x y} [regsub -all {[()]} $coordinates " "] {
      lappend xs $x
    }
    break
  }
}
close $channel
if {[llength $xs] != 6} {
  fail "the DEF's die area is not the six-point L outline: [llength $xs] points"
}
set side [tcl::mathfunc::max {*}$xs]
set notch $side
foreach x $xs {
  if {$x > 0 && $x < $notch} {
    set notch $x
  }
}
set side [expr {double($side) / $dbu}]
set notch [expr {double($notch) / $dbu}]
set core_area [expr {($side - 2 * $core_margin) ** 2 - $notch ** 2}]

# cells of the netlist by master
set channel [open $::env(NETLIST)]
set keywords {module endmodule input output inout wire reg assign supply0 supply1}
array set count {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name]} {
    if {[lsearch -exact $keywords $master_name] < 0} {
      incr count($master_name)
    }
  }
}
close $channel
if {[array size count] == 0} {
  fail "no cell instances read from $::env(NETLIST)"
}

set cell_area 0.0
set macro_area 0.0
set unknown {}
foreach master_name [array names count] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
    continue
  }
  set area [expr {$count($master_name) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] cell types of the netlist have no LEF, such as [lrange $unknown 0 4]"
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% (netlist cells %.0f um2, macros %.0f um2, core %.0f um2 at side %.3f um), target %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area $side [expr {100 * $start_utilization}]]
if {$utilization >= $start_utilization + $tolerance_above || $utilization < $start_utilization - $tolerance} {
  fail $summary
}
puts "start utilization: ok $summary"
exit 0
