source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

# clusters and the functional cells around them
set clusters [dict create]
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {![$master isBlock] && ![string match {TAPCELL*} [$master getName]] \
      && ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set centres {}
dict for {cluster insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend centres [list $cluster [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# One cluster lost rarely leaves a gap as wide as the check allows, since
# clusters stand closer than that. Clusters are taken away, each the one
# whose loss leaves the widest gap, until some cell lies 30 um from every
# cluster left.
proc gaps {points centres} {
  array set gap {}
  set farthest 0.0
  foreach {x y} $points {
    set first 1e30
    set second 1e30
    set owner ""
    foreach centre $centres {
      lassign $centre cluster cx cy
      set square [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
      if {$square < $first} {
        set second $first
        set first $square
        set owner $cluster
      } elseif {$square < $second} {
        set second $square
      }
    }
    set farthest [expr {max($farthest, $first)}]
    if {![info exists gap($owner)] || $second > $gap($owner)} {
      set gap($owner) $second
    }
  }
  set widest ""
  foreach cluster [array names gap] {
    if {$widest eq "" || $gap($cluster) > $gap($widest)} {
      set widest $cluster
    }
  }
  return [list [expr {sqrt($farthest)}] $widest]
}
set dbu [$block getDbUnitsPerMicron]
set moved {}
while {1} {
  lassign [gaps $points $centres] farthest widest
  puts [format "after %d moved, cells lie up to %.1f um from a cluster" [llength $moved] [expr {$farthest / $dbu}]]
  if {$farthest >= 30.0 * $dbu} {
    break
  }
  lappend moved $widest
  set index [lsearch -exact -index 0 $centres $widest]
  set centres [lreplace $centres $index $index]
}

# moved clusters in the notch, where no cell lies
lassign [outline $block] side notch
set target_x [expr {round($notch / 2 * $dbu)}]
set target_y [expr {round($notch / 2 * $dbu)}]
foreach cluster $moved {
  set insts [dict get $clusters $cluster]
  lassign [[lindex $insts 0] getLocation] origin_x origin_y
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $origin_x + $target_x}] [expr {$y - $origin_y + $target_y}]
    $inst setPlacementStatus FIRM
  }
  puts "moved ${spare_prefix}${cluster}_* into the notch"
  incr target_y [expr {round(2 * $row_height * $dbu)}]
}

# one spare NAND input on the output of a functional inverter
set nand [$block findInst "${spare_prefix}0_nand2"]
foreach inst [$block getInsts] {
  if {[string match {INVx1_*} [[$inst getMaster] getName]] && ![string match "${spare_prefix}*" [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      break
    }
  }
}
set input [$nand findITerm A]
$input disconnect
$input connect $net
puts "connected ${spare_prefix}0_nand2 A to [$net getName]"

write_def $::env(BROKEN_DEF)
