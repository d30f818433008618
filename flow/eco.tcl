source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : [file join $build_dir eco]}]
set eco_final_dir [file join $eco_dir final]
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : [file join $final_dir $design.odb]}]
set base_def [expr {[info exists ::env(ECO_BASE_DEF)] ? $::env(ECO_BASE_DEF) : "[file rootname $base_db].def"}]
if {![info exists ::env(ECO_NETLIST)]} {
  error "eco: ECO_NETLIST names no changed netlist"
}
set changed_netlist $::env(ECO_NETLIST)
file mkdir $eco_final_dir
set rules [file join $platform_dir rcx_patterns.rules]

set ::clock_tree_built 1
read_db $base_db
source [file join $flow_dir corners.tcl]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $global_route_adjustment
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

set slow_scenes {}
set fast_scenes {}
foreach mode $flow_modes {
  lappend slow_scenes ${mode}_slow
  lappend fast_scenes ${mode}_fast
}

proc worst_slack {scenes delay {pins {}}} {
  set options [list -path_delay $delay -scenes $scenes -group_path_count 1]
  if {[llength $pins]} {
    lappend options -to $pins
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc read_corner_spef {path} {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $path
  }
}

# changed netlist
# Names are turned into the database's, which escapes brackets inside
# instance and net names but not in the bits of a port bus.
proc database_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  return $name
}

proc read_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set instances [dict create]
  set assigns [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|endmodule|input|output|inout|wire)\M} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> port net]} {
      dict set assigns [database_name $port] [database_name $net]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master name body]} {
      error "eco: can't read statement in $path: [string range $statement 0 80]"
    }
    set pins [dict create]
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {^\{(.*)\}$} $net -> bits]} {
        set bits [split $bits ,]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          set bit [string trim $bit]
          if {$bit ne ""} {
            lappend connections "$pin\[$index\]" $bit
          }
        }
      } elseif {$net ne ""} {
        lappend connections $pin $net
      }
    }
    foreach {pin net} $connections {
      if {[regexp {^[0-9']} $net]} {
        error "eco: $name pin $pin is tied to a constant, which needs a tie cell"
      }
      dict set pins $pin [database_name $net]
    }
    dict set instances [database_name $name] [list $master $pins]
  }
  return [list $instances $assigns]
}

lassign [read_netlist $changed_netlist] changed assigns
puts "eco: $changed_netlist has [dict size $changed] instances"

foreach {port net} $assigns {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net} {
    error "eco: port $port moves to net $net, which a metal-only change can't do"
  }
}

# instances with signal pins; taps, fillers and decoupling cells have none
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set missing {}
foreach inst [$block getInsts] {
  if {[llength [signal_iterms $inst]] && ![dict exists $changed [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  error "eco: [llength $missing] cells of the base are missing from the changed netlist, such as\
    [lrange $missing 0 4]; a metal-only change removes no cell"
}

set new_instances {}
dict for {name entry} $changed {
  lassign $entry master_name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend new_instances $name
  } elseif {[[$inst getMaster] getName] ne $master_name} {
    error "eco: $name changes from [[$inst getMaster] getName] to $master_name; a metal-only change resizes no cell"
  } else {
    foreach pin [dict keys $pins] {
      if {[$inst findITerm $pin] eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
    }
  }
}

# unused spares
# A spare is unused while every input but the clock and scan pins sits on
# its cluster's tie net, and the changed netlist connects it as the base does.
set kept_pins {CLK SE SI}
proc spare_inputs {inst} {
  global kept_pins
  set inputs {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $kept_pins} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc connections {inst} {
  set pins [dict create]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}

set spares {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\[0-9\]+)_(.+)\$" [$inst getName] -> cluster role] || [string match tie_* $role]} {
    continue
  }
  set unused 1
  foreach iterm [spare_inputs $inst] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${spare_prefix}${cluster}_low"} {
      set unused 0
    }
  }
  set entry [dict get $changed [$inst getName]]
  if {$unused && [lsort -stride 2 [lindex $entry 1]] eq [lsort -stride 2 [connections $inst]]} {
    lappend spares $inst
  }
}
puts "eco: [llength $spares] unused spares"

# new cells onto spares
# Each new cell takes the nearest unused spare of its master to the mean
# place of the base cells that it connects to. A new cell that connects
# only to other new cells waits for them to be placed.
set net_members [dict create]
dict for {name entry} $changed {
  foreach {pin net} [lindex $entry 1] {
    dict lappend net_members $net $name
  }
}

set spare_of [dict create]
set used_spares {}
set waiting $new_instances
while {[llength $waiting]} {
  set still_waiting {}
  foreach name $waiting {
    lassign [dict get $changed $name] master_name pins
    set points {}
    foreach {pin net} $pins {
      if {$pin in $kept_pins} {
        continue
      }
      foreach member [dict get $net_members $net] {
        if {$member eq $name} {
          continue
        }
        if {[dict exists $spare_of $member]} {
          lappend points [centre [dict get $spare_of $member]]
        } elseif {[$block findInst $member] ne "NULL"} {
          lappend points [centre [$block findInst $member]]
        }
      }
    }
    if {![llength $points]} {
      lappend still_waiting $name
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set best ""
    foreach spare $spares {
      if {[[$spare getMaster] getName] ne $master_name || $spare in $used_spares} {
        continue
      }
      lassign [centre $spare] spare_x spare_y
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no unused spare $master_name for $name"
    }
    dict set spare_of $name $best
    lappend used_spares $best
    puts [format "eco: %s (%s) on %s, %.1f um from its connections" $name $master_name [$best getName] \
      [expr {$best_distance / $dbu}]]
  }
  if {[llength $still_waiting] == [llength $waiting]} {
    error "eco: new cells without any placed connection: $still_waiting"
  }
  set waiting $still_waiting
}

# target connections
# A mapped spare keeps its clock and scan pins, and its unused inputs stay
# on the tie net. A new net meets the net that the spare's output already
# drives, such as a spare register's scan connection.
set net_alias [dict create]
dict for {name spare} $spare_of {
  lassign [dict get $changed $name] master_name pins
  set current [connections $spare]
  foreach iterm [signal_iterms $spare] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] || ![dict exists $pins $pin] || ![dict exists $current $pin]} {
      continue
    }
    set net [dict get $pins $pin]
    if {[$block findNet $net] ne "NULL"} {
      error "eco: $name drives net $net of the base, where spare [$spare getName] has a net of its own"
    }
    dict set net_alias $net [dict get $current $pin]
  }
}

proc resolve {net} {
  global net_alias
  if {[dict exists $net_alias $net]} {
    return [dict get $net_alias $net]
  }
  return $net
}

set targets [dict create]
dict for {name entry} $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst in $used_spares} {
    continue
  }
  set pins [dict create]
  foreach {pin net} [lindex $entry 1] {
    dict set pins $pin [resolve $net]
  }
  dict set targets $inst $pins
}
dict for {name spare} $spare_of {
  set pins [connections $spare]
  foreach {pin net} [lindex [dict get $changed $name] 1] {
    if {$pin ni $kept_pins} {
      dict set pins $pin [resolve $net]
    }
  }
  dict set targets $spare $pins
}

# base timing on extracted wires
# The parasitics go through a file, because the stage later reads them back
# for the nets that the change leaves alone.
set base_spef [file join $eco_dir base.spef]
extract_parasitics -ext_model_file $rules
write_spef $base_spef
read_corner_spef $base_spef
set base_setup [worst_slack $slow_scenes max]
set base_hold [worst_slack $fast_scenes min]
puts [format "eco: base setup %.1f ps at SS, hold %.1f ps at FF" $base_setup $base_hold]

# endpoints of the change on the base
# Registers behind the nets and cells whose pins the change moves are
# timed before the change, to compare with the same registers after it.
proc endpoint_pins {nets} {
  set endpoints {}
  if {[llength $nets]} {
    foreach pin [get_fanout -from $nets -endpoints_only] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend endpoints $pin
      }
    }
  }
  return $endpoints
}

set planned_nets {}
dict for {inst pins} $targets {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set old [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set new [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$old eq $new} {
      continue
    }
    foreach net [list $old $new] {
      if {$net ne "" && [$block findNet $net] ne "NULL" && ![string match "${spare_prefix}*_low" $net]} {
        lappend planned_nets [get_nets [string map {\\ ""} $net]]
      }
    }
    if {[$iterm isInputSignal] && !$sequential} {
      foreach output [signal_iterms $inst] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend planned_nets [get_nets [string map {\\ ""} [[$output getNet] getName]]]
        }
      }
    }
  }
}
set base_endpoints [endpoint_pins $planned_nets]
set before_setup [worst_slack $slow_scenes max $base_endpoints]
set before_hold [worst_slack $fast_scenes min $base_endpoints]
puts [format "eco: %d endpoints of the change on the base, setup %.1f ps at SS, hold %.1f ps at FF" \
  [llength $base_endpoints] $before_setup $before_hold]
report_checks -path_delay max -scenes $slow_scenes -to $base_endpoints -format end -group_path_count 4
report_checks -path_delay min -scenes $fast_scenes -to $base_endpoints -format end -group_path_count 4

# rewiring
# Untouchable cells and nets, the spares and their tie nets among them, are
# freed for each edit and marked again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set flags {}
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && $other ne ""} {
      lappend flags $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach {other flag} $flags {
    $other setDoNotTouch $flag
  }
  $inst setDoNotTouch $inst_flag
}

proc find_or_create_net {name} {
  global block created_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend created_nets $name
  }
  return $net
}

set created_nets {}
set touched [dict create]
set rewired_pins 0
global_route -start_incremental
dict for {inst pins} $targets {
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set old [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set new [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$old eq $new} {
      continue
    }
    if {$new eq "" && [$iterm isInputSignal]} {
      error "eco: input [$inst getName]/$pin would be left open"
    }
    reconnect $iterm [expr {$new eq "" ? "" : [find_or_create_net $new]}]
    foreach net [list $old $new] {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
    incr rewired_pins
  }
}

# emptied nets
# A net left without pins is removed, so that no wire to nowhere remains.
set removed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed_nets $name
  }
}
set rewired_nets [expr {[dict size $touched] + [llength $removed_nets]}]
puts "eco: $rewired_pins pins rewired on $rewired_nets nets, [llength $created_nets] nets created,\
  [llength $removed_nets] emptied nets removed"

# parasitics for timing the change
# Untouched nets take the base's extracted values, the touched ones an
# estimate from the placement.
proc spef_without {source target nets} {
  set skip [dict create]
  foreach net $nets {
    dict set skip [string map {\\ ""} $net] 1
  }
  set input [open $source]
  set output [open $target w]
  set names [dict create]
  set copying 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names "*$index" [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
      set copying [expr {![dict exists $skip $name]}]
    }
    if {$copying} {
      puts $output $line
    }
    if {[string match {\*END*} $line]} {
      set copying 1
    }
  }
  close $input
  close $output
}

set eco_spef [file join $eco_dir eco.spef]
proc time_change {} {
  global base_spef eco_spef touched removed_nets
  spef_without $base_spef $eco_spef [concat [dict keys $touched] $removed_nets]
  estimate_parasitics -placement
  read_corner_spef $eco_spef
}

# changed endpoints
# Registers and clock gates that the touched nets reach, but for the tie
# nets, which carry no transition.
proc changed_endpoints {} {
  global touched block spare_prefix
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![string match "${spare_prefix}*_low" $name]} {
      lappend nets [get_nets [string map {\\ ""} $name]]
    }
  }
  set endpoints {}
  foreach pin [get_fanout -from $nets -endpoints_only] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

time_change
set endpoints [changed_endpoints]
set change_hold [worst_slack $fast_scenes min $endpoints]
set change_setup [worst_slack $slow_scenes max $endpoints]
puts [format "eco: %d changed endpoints, hold %.1f ps at FF, setup %.1f ps at SS, before hold repair" \
  [llength $endpoints] $change_hold $change_setup]

# hold at FF with spare delay cells
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $route_hold_margin}]
# Each violating endpoint gets the nearest unused spare delay cell on its
# own pin, then another behind it while hold is still short.
proc pin_iterm {pin} {
  global block
  set name [get_full_name $pin]
  set split [string last / $name]
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

set delay_cells {}
set delay_reports {}
set hold_round 0
while {1} {
  set violators {}
  foreach path_end [find_timing_paths -path_delay min -scenes $fast_scenes -to $endpoints \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $violators $name] || $slack < [dict get $violators $name]} {
      dict set violators $name $slack
    }
  }
  if {![dict size $violators]} {
    break
  }
  incr hold_round
  if {$hold_round > 6} {
    error "eco: hold still short after six delay cells in a chain: $violators"
  }
  dict for {name slack} $violators {
    set iterm [pin_iterm [get_pins $name]]
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set best ""
    foreach spare $spares {
      if {$spare in $used_spares || ![regexp "^${spare_prefix}\[0-9\]+_delay_" [$spare getName]]} {
        continue
      }
      lassign [centre $spare] spare_x spare_y
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no unused spare delay cell for $name"
    }
    lappend used_spares $best
    lappend delay_cells $best
    set net [$iterm getNet]
    set delayed [find_or_create_net "eco_hold_[llength $delay_cells]"]
    foreach spare_iterm [signal_iterms $best] {
      if {[$spare_iterm isInputSignal]} {
        dict set touched [[$spare_iterm getNet] getName] 1
        reconnect $spare_iterm $net
      } else {
        reconnect $spare_iterm $delayed
      }
    }
    reconnect $iterm $delayed
    dict set touched [$net getName] 1
    dict set touched [$delayed getName] 1
    lappend delay_reports [format "%s before %s, hold %.1f ps, %.1f um away" [$best getName] $name $slack \
      [expr {$best_distance / $dbu}]]
    puts "eco: delay cell [lindex $delay_reports end]"
  }
  time_change
}
report_checks -path_delay min -scenes $fast_scenes -to $endpoints -format end -group_path_count 4
set repaired_hold [worst_slack $fast_scenes min $endpoints]
set repaired_setup [worst_slack $slow_scenes max $endpoints]
puts [format "eco: changed endpoints after hold repair, hold %.1f ps at FF, setup %.1f ps at SS" \
  $repaired_hold $repaired_setup]

# routing of the touched nets
# The tie nets are rerouted too, since their detached pins would leave
# dangling wire.
proc destroy_wires {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set rerouted [dict keys $touched]
destroy_wires $rerouted
global_route -end_incremental

# The router can stop on a pin without access on nets that the change did
# not touch (DRT-1231). Their wires are destroyed too and the route runs again.
set drc_report [file join $eco_final_dir route_drc.rpt]
set attempt 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  incr attempt
  set stuck {}
  foreach word [regexp -all -inline {[^\s'"(),:]+} $message] {
    if {[$block findNet $word] ne "NULL" && $word ni $rerouted} {
      lappend stuck $word
    }
  }
  if {$attempt > 3 || ![string match *DRT-1231* $message] || ![llength $stuck]} {
    error "eco: detailed route failed: $message"
  }
  puts "eco: router stopped on [llength $stuck] untouched nets, routing them again: $stuck"
  destroy_wires $stuck
  lappend rerouted {*}$stuck
}

set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} {
  puts "eco: $markers router markers left, routing again"
  detailed_route -output_drc $drc_report -verbose 1
  set channel [open $drc_report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
set antenna_faults [check_antennas]
puts "eco: $markers router markers, $antenna_faults antenna faults"

# results
write_db [file join $eco_final_dir $design.odb]
write_def [file join $eco_final_dir $design.def]
write_verilog -remove_cells {FILLER* DECAP*} [file join $eco_final_dir $design.v]
foreach mode $flow_modes {
  write_sdc -mode $mode [file join $eco_final_dir ${design}_$mode.sdc]
}

# spares taken into use
# A cluster's tie-low counts as used once its net ties a pin of the design
# as well as the cluster's own spare inputs.
set spare_uses [dict create]
dict for {name spare} $spare_of {
  dict set spare_uses $spare "cell $name"
}
foreach line $delay_reports {
  dict set spare_uses [$block findInst [lindex $line 0]] "hold delay [join [lrange $line 1 2]]"
}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\[0-9\]+)_tie_low\$" [$inst getName] -> cluster]} {
    continue
  }
  set tied {}
  foreach iterm [[[$inst findITerm L] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match "${spare_prefix}${cluster}_*" [[$iterm getInst] getName]]} {
      lappend tied "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $tied]} {
    dict set spare_uses $inst "tie low for [join $tied {, }]"
  }
}
set channel [open [file join $eco_final_dir spares_used.txt] w]
puts $channel "# spare cells that the metal-only change uses: name, cell, cluster, use"
dict for {spare use} $spare_uses {
  regexp "^${spare_prefix}(\[0-9\]+)_" [$spare getName] -> cluster
  puts $channel "[$spare getName] [[$spare getMaster] getName] $cluster $use"
}
close $channel

# timing on the new wires, extracted as the base was
set final_spef [file join $eco_final_dir $design.spef]
extract_parasitics -ext_model_file $rules
write_spef $final_spef
read_corner_spef $final_spef
set final_setup [worst_slack $slow_scenes max]
set final_hold [worst_slack $fast_scenes min]
set final_change_hold [worst_slack $fast_scenes min $endpoints]
set final_change_setup [worst_slack $slow_scenes max $endpoints]
puts "eco: changed endpoints on the new wires"
report_checks -path_delay min -scenes $fast_scenes -to $endpoints -format end -group_path_count 4
report_checks -path_delay max -scenes $slow_scenes -to $endpoints -format end -group_path_count 4

# layers whose wiring changed, from the two DEF files
proc def_nets {path} {
  set channel [open $path]
  set nets [dict create]
  set inside 0
  set statement ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append statement $line "\n"
    if {[regexp {;\s*$} $line]} {
      regexp {^\s*-\s+(\S+)} $statement -> name
      dict set nets $name $statement
      set statement ""
    }
  }
  close $channel
  return $nets
}

proc via_layer {name} {
  global block tech via_layers
  if {![info exists via_layers($name)]} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [$tech findVia $name]
    }
    set via_layers($name) [expr {$via eq "NULL" ? $name : [[[$via getBottomLayer] getUpperLayer] getName]}]
  }
  return $via_layers($name)
}

proc wiring_by_layer {statement} {
  set layers [dict create]
  set text [string map {"\n" " "} $statement]
  set parts [regsub -all {\+ (ROUTED|FIXED|COVER|NOSHIELD) | NEW } $text "\x01"]
  foreach part [lrange [split $parts "\x01"] 1 end] {
    regsub {\s*(\+ [A-Z].*)?;?\s*$} $part {} part
    set words [regexp -all -inline {\S+} $part]
    set layer [lindex $words 0]
    dict lappend layers $layer [string trim $part]
    foreach word [lrange $words 1 end] {
      if {[regexp {^[A-Za-z]} $word] && $word ni {RECT MASK VIRTUAL STYLE TAPER TAPERRULE}} {
        dict lappend layers [via_layer $word] "$part"
      }
    }
  }
  dict for {layer parts} $layers {
    dict set layers $layer [lsort $parts]
  }
  return $layers
}

set base_nets [def_nets $base_def]
set final_nets [def_nets [file join $eco_final_dir $design.def]]
set layer_changes [dict create]
set changed_wiring 0
dict for {name statement} $final_nets {
  set before [expr {[dict exists $base_nets $name] ? [dict get $base_nets $name] : ""}]
  if {$before eq $statement} {
    continue
  }
  incr changed_wiring
  set old [wiring_by_layer $before]
  set new [wiring_by_layer $statement]
  foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    set old_parts [expr {[dict exists $old $layer] ? [dict get $old $layer] : {}}]
    set new_parts [expr {[dict exists $new $layer] ? [dict get $new $layer] : {}}]
    if {$old_parts ne $new_parts} {
      dict incr layer_changes $layer
    }
  }
}

foreach name [dict keys $base_nets] {
  if {![dict exists $final_nets $name]} {
    incr changed_wiring
    foreach layer [dict keys [wiring_by_layer [dict get $base_nets $name]]] {
      dict incr layer_changes $layer
    }
  }
}

# summary
puts "eco summary"
set spare_types [dict create]
foreach spare $used_spares {
  dict incr spare_types [[$spare getMaster] getName]
}
dict for {name spare} $spare_of {
  puts "  new cell $name on [$spare getName]"
}
puts "  spares used: [join [lmap {type count} $spare_types {format "%d %s" $count $type}] {, }]"
puts "  nets rewired: $rewired_nets ($rewired_pins pins), nets created: [llength $created_nets],\
  nets removed: [llength $removed_nets]"
puts "  nets rerouted: [llength $rerouted], nets whose DEF entry changed: $changed_wiring"
puts "    [join [lsort $rerouted] {, }]"
puts "  delay cells inserted: [llength $delay_cells]"
foreach line $delay_reports {
  puts "    $line"
}
puts "  layers changed (nets): [join [lmap layer [lsort [dict keys $layer_changes]] {format "%s %d" $layer [dict get $layer_changes $layer]}] {, }]"
puts [format "  setup at SS: base %.1f ps, eco %.1f ps; changed endpoints %.1f ps" \
  $base_setup $final_setup $final_change_setup]
puts [format "  hold at FF: base %.1f ps, eco %.1f ps; changed endpoints %.1f ps (%.1f ps before delay cells, estimated)" \
  $base_hold $final_hold $final_change_hold $change_hold]
puts [format "  changed endpoints: setup at SS %.1f ps before (%d on the base), %.1f ps after; hold at FF %.1f ps before, %.1f ps after" \
  $before_setup [llength $base_endpoints] $final_change_setup $before_hold $final_change_hold]
puts "  spares used: [dict size $spare_uses] (spares_used.txt)"
dict for {spare use} $spare_uses {
  puts "    [$spare getName] ([[$spare getMaster] getName]): $use"
}
set left [dict create]
foreach spare $spares {
  if {![dict exists $spare_uses $spare]} {
    dict incr left [[$spare getMaster] getName]
  }
}
puts "  unused spares left: [join [lmap {type count} [lsort -stride 2 $left] {format "%d %s" $count $type}] {, }]"
puts "  router markers: $markers, antenna faults: $antenna_faults"

# A change that leaves router markers or a changed endpoint short of setup
# at SS or hold at FF fails the stage, after its results are written.
if {$markers > 0 || $final_change_setup < 0 || $final_change_hold < 0} {
  error [format "eco: not closed: %d router markers, changed endpoints setup %.1f ps at SS, hold %.1f ps at FF" \
    $markers $final_change_setup $final_change_hold]
}
