source [file join [file dirname [info script]] .. flow settings.tcl]

# Placement aims at the reach of the settings after global placement. The
# check allows more, because legalization and the repairs move the cells
# that the clusters were placed for.
set distance_limit 25.0

set failures {}
proc fail {item message} {
  global failures
  if {[lsearch $failures $item] < 0} {
    lappend failures $item
  }
  puts "spares check: FAIL $item: $message"
}
proc figure {item message} {
  puts "spares check: $item: $message"
}

if {![info exists ::env(SPARES_DEF)] || ![file readable $::env(SPARES_DEF)]} {
  puts "spares check: FAIL input: no readable DEF in SPARES_DEF"
  exit 2
}
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $::env(SPARES_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc faults_message {faults} {
  if {[llength $faults] == 1} {
    return [lindex $faults 0]
  }
  return "[llength $faults] faults, such as [join [lrange $faults 0 3] {; }]"
}

# cells by kind
set roles [dict create tie_low $spare_tie_low tie_high $spare_tie_high]
foreach {master_name role} $spare_cluster {
  dict set roles $role $master_name
}
set cell_area 0.0
set decap_count 0
set decap_area 0.0
set spare_area 0.0
set spare_masters [dict create]
set placed {}
array set clusters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp "^${spare_prefix}(\[0-9\]+)_(.+)\$" [$inst getName] -> cluster role]} {
    dict set clusters($cluster) $role $inst
    dict incr spare_masters $master_name
    set spare_area [expr {$spare_area + [area $inst]}]
    continue
  }
  if {[string match DECAP* $master_name]} {
    incr decap_count
    set decap_area [expr {$decap_area + [area $inst]}]
    continue
  }
  if {[string match FILLER* $master_name] || [string match TAPCELL* $master_name] || ![$inst isPlaced]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  lappend placed $inst
}
set cluster_ids [lsort -integer [array names clusters]]

# spares that a metal-only change took into use, from the list its stage wrote
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file readable $::env(SPARES_USED)]} {
    puts "spares check: FAIL input: no readable list of used spares $::env(SPARES_USED)"
    exit 2
  }
  set channel [open $::env(SPARES_USED)]
  set faults {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\d+) (.+)$} $line -> name master_name cluster use]} {
      puts "spares check: FAIL input: unread line in $::env(SPARES_USED): $line"
      exit 2
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name \
        || ![regexp "^${spare_prefix}${cluster}_" $name]} {
      lappend faults "$name $master_name in cluster $cluster is no such spare"
      continue
    }
    dict set used $inst $use
  }
  close $channel
  if {[llength $faults]} {
    fail used [faults_message $faults]
  }
  figure used "[dict size $used] spares in use by the list [file tail $::env(SPARES_USED)]"
}

figure clusters [llength $cluster_ids]
dict for {master_name count} [lsort -stride 2 $spare_masters] {
  figure cells "$master_name $count"
}
figure area [format "%d cells, %.1f um2, %.2f%% of %.1f um2 of placed standard cells (fill, decap, taps and spares apart)" \
  [tcl::mathop::+ {*}[dict values $spare_masters]] $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}] $cell_area]
figure decoupling [format "%d cells, %.1f um2" $decap_count $decap_area]

# farthest placed cell from a cluster
set centres {}
foreach cluster $cluster_ids {
  set xs {}
  set ys {}
  foreach inst [dict values $clusters($cluster)] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
proc farthest_cell {placed centres} {
  set worst -1.0
  set worst_inst ""
  foreach inst $placed {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach {cx cy} $centres {
      set square [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$square < $nearest} {
        set nearest $square
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst $inst
    }
  }
  return [list [expr {sqrt($worst)}] $worst_inst]
}
if {[llength $centres]} {
  lassign [farthest_cell $placed $centres] distance inst
  set distance [expr {$distance / $dbu}]
  set message [format "%.2f um from %s, limit %.1f um" $distance [$inst getName] $distance_limit]
  figure distance $message
  if {$distance > $distance_limit} {
    fail distance $message
  }
} else {
  fail clusters "no spare cluster in the layout"
}

# roles, masters and placement
set faults {}
set loose {}
foreach cluster $cluster_ids {
  dict for {role master_name} $roles {
    if {![dict exists $clusters($cluster) $role]} {
      lappend faults "${spare_prefix}${cluster} has no $role"
    }
  }
  dict for {role inst} $clusters($cluster) {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $roles $role]} {
      lappend faults "[$inst getName] has no role"
    } elseif {$master_name ne [dict get $roles $role]} {
      lappend faults "[$inst getName] is $master_name, not [dict get $roles $role]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
}
if {[llength $faults]} {
  fail roles [faults_message $faults]
}
if {[llength $loose]} {
  fail placement "[llength $loose] spares not fixed, such as [join [lrange $loose 0 3] {, }]"
}

# tie nets, gate inputs and open outputs
proc has_load {net driver} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      return 1
    }
  }
  return 0
}
# A used gate has an input off the tie net and a load on its output; a used
# tie-low ties a pin outside its cluster.
proc used_faults {role inst low_net prefix} {
  set name [$inst getName]
  if {$role eq "tie_low"} {
    foreach iterm [$low_net getITerms] {
      if {[$iterm isInputSignal] && ![string match "${prefix}*" [[$iterm getInst] getName]]} {
        return {}
      }
    }
    return [list "$name ties nothing outside its cluster"]
  }
  set driven 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net ne "NULL" && $net ne $low_net} {
        set driven 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [has_load $net $iterm]} {
      set loaded 1
    }
  }
  if {!$driven || !$loaded} {
    return [list "$name is listed as used but has [expr {$driven ? "no load" : "every input tied"}]"]
  }
  return {}
}

set input_faults {}
set output_faults {}
set used_faults {}
foreach cluster $cluster_ids {
  set prefix "${spare_prefix}${cluster}_"
  set low_net [$block findNet "${prefix}low"]
  if {[dict exists $clusters($cluster) tie_low]} {
    set tie [[dict get $clusters($cluster) tie_low] findITerm L]
    if {$low_net eq "NULL" || [$tie getNet] ne $low_net} {
      lappend input_faults "${prefix}low is not driven by ${prefix}tie_low"
    }
  }
  if {$low_net ne "NULL"} {
    foreach iterm [$low_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "${prefix}tie_low"} {
        lappend input_faults "${prefix}low is also driven by [[$iterm getInst] getName]"
      }
    }
  }
  dict for {role inst} $clusters($cluster) {
    if {[dict exists $used $inst]} {
      lappend used_faults {*}[used_faults $role $inst $low_net $prefix]
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$role eq "flop" && $pin in {CLK SE SI}} {
          continue
        }
        if {$net eq "NULL" || $net ne $low_net} {
          set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
          lappend input_faults "[$inst getName] $pin on $on"
        }
      } elseif {[$iterm isOutputSignal] && $role ni {tie_low flop}} {
        if {$net ne "NULL" && [has_load $net $iterm]} {
          lappend output_faults "[$inst getName] $pin drives [$net getName]"
        }
      }
    }
  }
}
if {[llength $used_faults]} {
  fail used [faults_message $used_faults]
}
if {[llength $input_faults]} {
  fail inputs [faults_message $input_faults]
}
if {[llength $output_faults]} {
  fail outputs [faults_message $output_faults]
}

# spare flops on the clock, the scan enable and a chain
# Roots are found by going back from each net's driver through its clock or
# data input until a port.
proc net_root {net} {
  global root_of
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root_of($net) ""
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
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [net_root [$input getNet]]
        break
      }
    }
  }
  set root_of($net) $root
  return $root
}
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set chained [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set input [$block findBTerm "$scan_in_port\[$index\]"]
  if {$input eq "NULL"} {
    continue
  }
  set net [$input getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach load [through_buffers $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
        break
      }
    }
    if {$next eq "" || [dict exists $chained $next]} {
      break
    }
    dict set chained $next $index
    set net [[$next findITerm QN] getNet]
  }
}

set flop_faults {}
set flop_count 0
foreach cluster $cluster_ids {
  if {![dict exists $clusters($cluster) flop]} {
    continue
  }
  set flop [dict get $clusters($cluster) flop]
  set name [$flop getName]
  incr flop_count
  if {[net_root [[$flop findITerm CLK] getNet]] ne $spare_clock_port} {
    lappend flop_faults "$name CLK not on the $spare_clock_port tree"
  }
  if {[net_root [[$flop findITerm SE] getNet]] ne $scan_enable_port} {
    lappend flop_faults "$name SE not on the $scan_enable_port tree"
  }
  if {![dict exists $chained $flop]} {
    lappend flop_faults "$name in no scan chain"
  }
}
figure flops "$flop_count checked on the $spare_clock_port tree, the $scan_enable_port tree and the chains"
if {[llength $flop_faults]} {
  fail flops [faults_message $flop_faults]
}

# revision tie pairs
# A pair must abut in one row. The bit reads one where its high tie drives.
array set revision_bits {}
foreach inst [$block getInsts] {
  if {[regexp $revision_tie_regexp [$inst getName] -> bit]} {
    lappend revision_bits($bit) $inst
  }
}
set faults {}
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![info exists revision_bits($bit)] || [llength $revision_bits($bit)] != 2} {
    set count [expr {[info exists revision_bits($bit)] ? [llength $revision_bits($bit)] : 0}]
    lappend faults "bit $bit has $count tie cells"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    $revision_bits($bit)] left right
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {[$left_box yMin] != [$right_box yMin] || [$left_box xMax] != [$right_box xMin]} {
    lappend faults "bit $bit ties [$left getName] and [$right getName] do not abut in one row"
  }
  set drivers {}
  foreach inst $revision_bits($bit) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet] $iterm]} {
        lappend drivers $inst
      }
    }
  }
  if {[llength $drivers] != 1} {
    lappend faults "bit $bit has [llength $drivers] driving ties"
  } elseif {[string match TIEHI* [[[lindex $drivers 0] getMaster] getName]]} {
    set revision [expr {$revision | (1 << $bit)}]
  }
}
if {[llength $faults]} {
  fail revision [faults_message $faults]
} else {
  figure revision [format "8 tie pairs abutting, low byte 0x%02X" $revision]
}

if {[llength $failures]} {
  puts "spares check: FAILED ([join $failures {, }])"
  exit 1
}
puts "spares check: PASS"
exit 0
