set db [ord::get_db]
set block [ord::get_db_block]

# clock domain of a register
# The clock pin is traced back through buffers, inverters and clock gates
# to its port, so a gated clock counts as its master.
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
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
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
  }
  set clock_root_of($net) $root
  return $root
}

proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match {SDF[HL]*} [[$inst getMaster] getName]]} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[flop_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF[HL]*} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {[lsearch $clock_ports $domain] < 0} {
    error "scan: [$inst getName] is clocked from '$domain', not from one of $clock_ports"
  }
  lappend domain_flops($domain) $inst
}

# synchronizer pairs
# A synchronizer's first stage is followed in its chain by its own second
# stage, so the chain adds no reader to the first stage and never ends on it.
set follower [dict create]
set followed [dict create]
foreach inst $flops {
  foreach pattern $synchronizer_first_stages {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set seconds [lsort -unique [flop_loads [[$inst findITerm QN] getNet]]]
    if {[llength $seconds] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $seconds] scan flops, not one"
    }
    dict set follower $inst [lindex $seconds 0]
    dict set followed [lindex $seconds 0] $inst
  }
}

# chains per domain
# Every domain gets at least one chain, the rest go by flop count.
set domains [lsort [array names domain_flops]]
set total [llength $flops]
set assigned 0
set largest [lindex $domains 0]
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  set chain_count($domain) [expr {max(1, round(double($scan_chain_count) * $count / $total))}]
  incr assigned $chain_count($domain)
  if {$count > [llength $domain_flops($largest)]} {
    set largest $domain
  }
}
incr chain_count($largest) [expr {$scan_chain_count - $assigned}]

# order by location
# Flops are taken in bands across the die, alternating in direction, and
# each chain is a run of the path, so neighbours in a chain sit close.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
proc serpentine {a b} {
  global band
  lassign [location $a] xa ya
  lassign [location $b] xb yb
  set row_a [expr {$ya / $band}]
  set row_b [expr {$yb / $band}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  if {$row_a % 2} {
    return [expr {$xb - $xa}]
  }
  return [expr {$xa - $xb}]
}

set chain_members {}
foreach domain $domains {
  set units {}
  foreach inst [lsort -command serpentine $domain_flops($domain)] {
    if {[dict exists $followed $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lappend units $unit
  }
  set size [expr {double([llength $domain_flops($domain)]) / $chain_count($domain)}]
  set members {}
  set taken 0
  set cut 1
  foreach unit $units {
    lappend members {*}$unit
    incr taken [llength $unit]
    if {$taken >= round($cut * $size) && $cut < $chain_count($domain)} {
      lappend chain_members [list $domain $members]
      set members {}
      incr cut
    }
  }
  lappend chain_members [list $domain $members]
}

# falling-edge flops first
# A falling-edge flop behind a rising-edge one would take the same bit in
# the same cycle, so each chain starts with its falling-edge flops.
set ordered {}
foreach entry $chain_members {
  lassign $entry domain members
  set falling {}
  set rising {}
  foreach inst $members {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  lappend ordered [list $domain [concat $falling $rising]]
}
set chain_members $ordered

# constant drivers of the scan outputs
# Synthesis drives each tied scan output from a tie cell, directly or through
# a buffer. Once the port is cut loose, the driving cells and their nets go,
# or the old net keeps the port's name and a second driver in the netlist.
proc remove_constant_driver {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    set loads 0
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$input getBTerms]] == 0} {
      remove_constant_driver $input
    }
  }
}

# stitch
# Chain i runs from scan_in[i] to scan_out[i]. The output loses its tie
# cell and is read straight from the last flop, and every SDFH inverts, so
# the chain data alternates in polarity.
set index 0
foreach entry $chain_members {
  lassign $entry domain members
  set input [$block findBTerm "$scan_in_port\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $input connect $previous
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm "$scan_out_port\[$index\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_constant_driver $tied
  }
  $output connect $previous
  puts [format "scan chain %2d: %-8s %4d flops" $index $domain [llength $members]]
  incr index
}

# scan enable tree
# Loads are cut along the longer side, in proportion to the number of
# buffers each part needs, until a group fits one buffer, which sits at the
# group's centre; the buffers are then grouped the same way until the port
# drives few enough of them.
proc split_groups {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set by_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach term $terms x $xs y $ys {
    lappend keyed [list [expr {$by_x ? $x : $y}] $term]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set cut [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_groups [lrange $sorted $cut end] $limit]]
}
proc term_location {iterm} {
  return [location [$iterm getInst]]
}

# Buffers that placement put on the enable before the chains existed are
# taken out first, so the tree is built once over all loads. Both modes hold
# the enable constant, so repair sees none of its slews, and upper buffers
# were found sized down to BUFx2 after routing. They are kept as built.
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[enable_loads $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads [enable_loads $enable_net]
foreach iterm $loads {
  $iterm connect $enable_net
}
# Above the first level each buffer drives half as many, because its loads
# lie farther apart: with 24 a first-level net spanned 60 x 86 um, and its
# sinks saw 343 ps of slew at SS against a limit of 320.
set buffer_master [$db findMaster $scan_enable_buffer]
set enable_buffers {}
set level 0
set buffer_count 0
set fanout $scan_enable_fanout
while {[llength $loads] > $fanout} {
  set inputs {}
  foreach group [split_groups $loads $fanout] {
    set name "scan_enable_buffer_${level}_$buffer_count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_$buffer_count"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [term_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend enable_buffers $buffer
    lappend inputs [$buffer findITerm A]
    incr buffer_count
  }
  set loads $inputs
  set top_buffers [lrange $enable_buffers end-[expr {[llength $inputs] - 1}] end]
  incr level
  set fanout [expr {$scan_enable_fanout / 2}]
}

# the top level drives buffers spread over the whole die
set root_master [$db findMaster $scan_enable_root_buffer]
if {$root_master ne $buffer_master && [info exists top_buffers]} {
  foreach buffer $top_buffers {
    $buffer swapMaster $root_master
  }
}
foreach buffer $enable_buffers {
  $buffer setDoNotTouch 1
}
global_connect
puts "scan enable: $buffer_count buffers in $level levels"
