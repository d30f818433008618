source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}
proc fail {item message} {
  global failures
  lappend failures $item
  puts "floorplan check: FAIL $item: $message"
}
proc pass {item message} {
  puts "floorplan check: ok   $item: $message"
}

if {![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)]} {
  puts "floorplan check: FAIL input: no readable DEF in FLOORPLAN_DEF"
  exit 2
}
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# outline
set die [$block getDieArea]
set side [$die xMax]
set def_file [open $::env(FLOORPLAN_DEF)]
set points {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> coordinates]} {
    foreach {x y} [regsub -all {[()]} $coordinates " "] {
      lappend points [list $x $y]
    }
    break
  }
}
close $def_file
set points [lsort $points]
set notch $side
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $side} {
    set notch [expr {min($notch, $x)}]
  }
}
set expected [lsort [list [list 0 $notch] [list 0 $side] [list $notch 0] [list $notch $notch] \
  [list $side 0] [list $side $side]]]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die yMax] != $side || $points ne $expected} {
  fail outline "die is not a square with its southwest corner notched: $points"
} elseif {abs([um $notch] - $notch_share * [um $side]) > 2 * $row_height} {
  fail outline [format "notch %.3f um is not %.0f%% of the side %.3f um" [um $notch] \
    [expr {100 * $notch_share}] [um $side]]
} else {
  pass outline [format "side %.3f um, notch %.3f um" [um $side] [um $notch]]
}

# utilization over the L
set margin [expr {round($core_margin * $dbu)}]
set core_area [expr {([um $side] - 2 * $core_margin) ** 2 - [um $notch] ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), limits %.0f%% to %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area \
  [expr {100 * [lindex $utilization_limits 0]}] [expr {100 * [lindex $utilization_limits 1]}]]
if {$utilization < [lindex $utilization_limits 0] || $utilization > [lindex $utilization_limits 1]} {
  fail utilization $summary
} else {
  pass utilization $summary
}

# notch and keep-outs
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] 0 0 $notch $notch]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] 0 0 $notch $notch]} {
    lappend inside [$row getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box 0 0 $notch $notch]} {
        lappend inside "[$net getName] supply shape"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$x < $notch && $y < $notch} {
          lappend inside "[$net getName] wire"
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box 0 0 $notch $notch]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $inside]} {
  fail notch "[llength $inside] objects in the notch, such as [lrange $inside 0 4]"
} else {
  pass notch "no cell, row, supply shape or pin in the notch"
}

set keepout [expr {$notch - round($notch_keepout_margin * $dbu)}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $notch && [$box yMax] >= $notch} {
    set placement_blocked 1
  }
}
set open_layers $notch_keepout_layers
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} {
    set index [lsearch $open_layers [[$box getTechLayer] getName]]
    if {$index >= 0} {
      set open_layers [lreplace $open_layers $index $index]
    }
  }
}
if {!$placement_blocked || [llength $open_layers]} {
  fail keepout "notch blockage missing: placement [expr {$placement_blocked ? "blocked" : "open"}], open layers {$open_layers}"
} else {
  pass keepout "placement blockage and obstructions on $notch_keepout_layers cover the notch"
}

set halo_x [expr {round([lindex $row_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $row_halo 1] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[overlaps $box [expr {[$mbox xMin] - $halo_x}] [expr {[$mbox yMin] - $halo_y}] \
        [expr {[$mbox xMax] + $halo_x}] [expr {[$mbox yMax] + $halo_y}]]} {
      lappend crowded "[$inst getName] at [$macro getName]"
      break
    }
  }
}
if {[llength $crowded]} {
  fail halo "[llength $crowded] cells inside a macro halo, such as [lrange $crowded 0 2]"
} else {
  pass halo "no cell within [lindex $row_halo 0] x [lindex $row_halo 1] um of a macro"
}

# pin sides
# Each group of ports has its edge, taken from the die polygon.
# Core pins stand back from the notch edges by the inset of the settings, since
# the router takes the notch for an obstruction.
proc pin_edge {box} {
  global side notch notch_inset
  if {[$box xMin] == 0 && [$box yMin] >= $notch} {
    return west
  }
  if {[$box yMax] == $side} {
    return north
  }
  if {[$box xMax] == $side} {
    return east
  }
  if {[$box yMin] == 0 && [$box xMin] >= $notch} {
    return south
  }
  set inner_limit [expr {$notch + $notch_inset}]
  if {[$box yMin] >= $notch && [$box yMin] <= $inner_limit && [$box xMax] <= $notch} {
    return notch_north
  }
  if {[$box xMin] >= $notch && [$box xMin] <= $inner_limit && [$box yMax] <= $notch} {
    return notch_east
  }
  return none
}
set pin_groups {
  link_n_* {north}
  link_e_* {east}
  link_s_* {south}
  link_w_* {west}
  core_* {notch_north notch_east}
  reg_* {west}
  scan_* {west}
  test_mode {west}
  clk_* {west}
  rst_* {west}
}
set notch_inset [expr {round($core_pin_inset * $dbu)}]
set reach [expr {round($core_pin_reach * $dbu)}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edges {}
  foreach {pattern allowed} $pin_groups {
    if {[string match $pattern $name]} {
      set edges $allowed
      break
    }
  }
  incr counted
  if {$edges eq {}} {
    lappend misplaced "$name (no group)"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      if {[lsearch $edges $edge] < 0} {
        lappend misplaced "$name ($edge)"
      } elseif {[string match notch_* $edge] && \
          ([$box xMax] < $notch - $reach || [$box yMax] < $notch - $reach)} {
        lappend misplaced "$name (too far from the notch corner)"
      }
    }
  }
}
if {[llength $misplaced]} {
  fail pins "[llength $misplaced] of $counted ports off their edge, such as [lrange $misplaced 0 4]"
} else {
  pass pins "$counted ports on their edges, core ports within $core_pin_reach um of the notch corner"
}

# macros
set grid [$tech getManufacturingGrid]
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend faults "$name turned [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ne "FIRM"} {
    lappend faults "$name [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax] || [overlaps $box 0 0 $notch $notch]} {
    lappend faults "$name outside the die"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare [$other getName] $name] > 0} {
      set obox [$other getBBox]
      if {[overlaps $box [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
}
if {[llength $macros] != $macro_count} {
  lappend faults "[llength $macros] macros, not $macro_count"
}
if {[llength $faults]} {
  fail macros "[llength $faults] faults, such as [lrange $faults 0 4]"
} else {
  pass macros "[llength $macros] macros upright, fixed, inside the die, on grid, apart"
}

# scan chains
# A chain is followed from its scan input through buffers and inverters to
# each scan flop's SI pin and on from that flop's QN, until the scan output.
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF[HL]*} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set faults {}
set chain_domains {}
set chained [dict create]
set lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set input [$block findBTerm "$scan_in_port\[$index\]"]
  set output_name "$scan_out_port\[$index\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend faults "chain $index has no scan input"
    continue
  }
  set net [$input getNet]
  set members {}
  set ended 0
  while {!$ended} {
    set next {}
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq $output_name} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      lappend faults "chain $index breaks after [llength $members] flops ([llength $next] scan inputs follow)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      lappend faults "chain $index reaches [$flop getName] a second time"
      break
    }
    dict set chained $flop $index
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $index ends on [$flop getName] with no output"
      break
    }
  }
  set domains {}
  foreach flop $members {
    lappend domains [clock_root [[$flop findITerm CLK] getNet]]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend faults "chain $index spans clocks {$domains}"
  }
  lappend chain_domains [lindex $domains 0]
  lappend lengths [llength $members]
  for {set position 0} {$position < [llength $members]} {incr position} {
    set flop [lindex $members $position]
    foreach pattern $synchronizer_first_stages {
      if {![string match $pattern [$flop getName]]} {
        continue
      }
      set successor [lindex $members [expr {$position + 1}]]
      set second {}
      foreach load [through_buffers [[$flop findITerm QN] getNet]] {
        if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "D"} {
          lappend second [$load getInst]
        }
      }
      if {$successor eq "" || [lsearch $second $successor] < 0} {
        lappend faults "chain $index does not follow synchronizer stage [$flop getName] by its second stage"
      }
    }
  }
}
set loose [expr {[llength $scan_flops] - [dict size $chained]}]
if {$loose} {
  lappend faults "$loose scan flops in no chain"
}
foreach clock $clock_ports {
  if {[lsearch $chain_domains $clock] < 0} {
    lappend faults "no chain in $clock"
  }
}
if {[llength $faults]} {
  fail scan "[llength $faults] faults, such as [lrange $faults 0 4]"
} else {
  set counts {}
  foreach clock $clock_ports {
    lappend counts "[llength [lsearch -all $chain_domains $clock]] in $clock"
  }
  set range "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  pass scan "$scan_chain_count chains ([join $counts {, }]) hold all [llength $scan_flops] scan flops, lengths $range"
}

# routing layers
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set faults {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $high] > [layer_number $top_signal_layer] || [layer_number $low] < 1} {
    lappend faults "$kind layers $range reach above $top_signal_layer"
  }
}
set top_level [layer_number $top_signal_layer]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [llength [$net getSWires]]} {
    lappend faults "signal net [$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_PATH && $opcode != $odb::dbWireDecoder_JUNCTION \
          && $opcode != $odb::dbWireDecoder_SHORT && $opcode != $odb::dbWireDecoder_VWIRE} {
        continue
      }
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "signal net [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $faults]} {
  fail layers "[llength $faults] faults, such as [lrange $faults 0 4]"
} else {
  pass layers "signals and clocks on $signal_layers and $clock_layers, M8 and M9 carry supply only"
}

if {[llength $failures]} {
  puts "floorplan check: FAILED ([join $failures {, }])"
  exit 1
}
puts "floorplan check: passed"
exit 0
