source [file join [file dirname [info script]] .. flow settings.tcl]
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : [file join $final_dir $design.odb]}]
if {![info exists ::env(ECO_NETLIST)]} {
  error "eco netlist: ECO_NETLIST names no output"
}
set changed_netlist $::env(ECO_NETLIST)

read_db $base
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco netlist: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco netlist: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco netlist: [$net getName] has no driving cell"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connections to untouchable cells and nets are made with the flag cleared.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && $other ne ""} {
      set net_flag($other) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach other [array names net_flag] {
    $other setDoNotTouch $net_flag($other)
  }
  $inst setDoNotTouch $inst_flag
}

proc edit {text} {
  puts "eco netlist: $text"
}

# registers of the route table
# Bit b of color c is entries[6c+b]; the flops hold the inverted value.
set table u_fabric.u_router.u_route_table
proc entry_register {color bit} {
  global table
  return [find_inst "$table.entries\\\[[expr {6 * $color + $bit}]\\\]\$_DFFE_PP_"]
}
set lane_registers [dict create]
for {set color 0} {$color < 32} {incr color} {
  dict set lane_registers [entry_register $color 5] $color
}

# blocked term
# The refused register's data is the write enable and the blocked term,
# lane locked and lane changed, so its gate gives the blocked inputs.
set refused_register [find_inst "$table.refused\$_DFF_P_"]
set refused_gate [driver [pin_net $refused_register D]]
if {![string match AND3* [master_of $refused_gate]]} {
  error "eco netlist: the refused data comes from [master_of $refused_gate], not a three-input AND"
}
set blocked_nets {}
foreach pin {A B C} {
  set net [pin_net [$refused_gate getInst] $pin]
  if {![string match INV* [master_of [driver $net]]]} {
    lappend blocked_nets $net
  }
}
if {[llength $blocked_nets] != 2} {
  error "eco netlist: the refused gate has no single inverted enable input"
}
lassign $blocked_nets first_blocked_net blocked_net
edit "blocked term from [$first_blocked_net getName] and [$blocked_net getName]"

# blocked out of the entry write enable
# Synthesis merged the blocked term into the entries' hold condition, in
# gates that AND the two blocked inputs and OR the hold (B). An AOI21 that
# enables entries directly gets a tie-low on one AND input. The AO21 that
# feeds the enable's inverter keeps its function, and the inverter takes
# the hold net instead. During a write the hold is low, so that gate's
# output is the blocked term, which the new bit-5 data takes; outside a
# write the entries do not read their data.
proc nearest_tie_net {inst} {
  global block spare_prefix
  lassign [centre $inst] x y
  set best ""
  foreach candidate [$block getInsts] {
    if {![string match "${spare_prefix}*_tie_low" [$candidate getName]]} {
      continue
    }
    lassign [centre $candidate] tie_x tie_y
    set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list [pin_net $best L] $best_distance]
}

set blocked_or_hold ""
set tied 0
foreach iterm [signal_loads $blocked_net] {
  set inst [$iterm getInst]
  if {$inst eq [$refused_gate getInst]} {
    continue
  }
  set on_both 0
  foreach other [signal_loads $first_blocked_net] {
    if {[$other getInst] eq $inst} {
      set on_both 1
    }
  }
  if {!$on_both} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] ni {A1 A2} || ![regexp {^(AO21|AOI21)} $master]} {
    error "eco netlist: [$inst getName] ($master) takes the blocked term in an unexpected way"
  }
  if {[string match AOI21* $master]} {
    lassign [nearest_tie_net $inst] tie_net distance
    reconnect $iterm $tie_net
    incr tied
    edit [format "%s (%s) pin %s from %s to %s, %.1f um" [$inst getName] $master \
      [[$iterm getMTerm] getName] [$blocked_net getName] [$tie_net getName] [expr {double($distance) / $dbu}]]
    continue
  }
  set output [pin_net $inst Y]
  set enable_loads [signal_loads $output]
  if {$blocked_or_hold ne "" || [llength $enable_loads] != 1 \
      || ![string match INV* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
    error "eco netlist: [$inst getName] ($master) does not feed the enable through one inverter"
  }
  set enable_inverter [lindex $enable_loads 0]
  set hold_net [pin_net $inst B]
  reconnect $enable_inverter $hold_net
  set blocked_or_hold $output
  edit "[[$enable_inverter getInst] getName] pin A from [$output getName] to the hold [$hold_net getName];\
    [$inst getName] ($master) keeps [$output getName], the blocked term during a write"
}
if {$blocked_or_hold eq "" || $tied == 0} {
  error "eco netlist: the enable gates are not as expected (AO21 found: [expr {$blocked_or_hold ne ""}], AOI21 tied: $tied)"
}

# bit-5 data
# The written bit 5 reaches the entries through an inverter of the data
# register's output. Loads that feed only lane registers take the new data,
# written bit 5 xor the blocked term. Any other register behind them keeps
# the written bit through a gate of its own.
set data_register [find_inst {u_register_core_side.access_write_data\[5\]$_DFFE_PP_}]
set data_inverted [pin_net $data_register QN]
set data_net ""
foreach iterm [signal_loads $data_inverted] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set data_net [pin_net [$iterm getInst] Y]
  }
}
if {$data_net eq ""} {
  error "eco netlist: no inverter after the bit-5 data register"
}

# registers that a net reaches through combinational cells
proc reached_registers {net} {
  set seen [dict create $net 1]
  set queue [list $net]
  set registers [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [signal_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set registers $inst 1
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $registers]
}

proc only_lane_registers {net} {
  global lane_registers
  foreach inst [reached_registers $net] {
    if {![dict exists $lane_registers $inst]} {
      return 0
    }
  }
  return 1
}

set direct_loads {}
set shared_gate ""
foreach iterm [signal_loads $data_net] {
  set output [pin_net [$iterm getInst] Y]
  if {[only_lane_registers $output]} {
    lappend direct_loads $iterm
  } elseif {$shared_gate eq ""} {
    set shared_gate $iterm
  } else {
    error "eco netlist: two loads of [$data_net getName] reach other registers"
  }
}
edit "[llength $direct_loads] loads of [$data_net getName] reach only lane registers"

# The shared gate ANDs the data with the inverse of the tile reset. Its
# output serves both the lane registers and other registers, which keep
# the written bit through a NOR of the data register's inverted output and
# the reset.
set other_loads {}
if {$shared_gate ne ""} {
  set shared_inst [$shared_gate getInst]
  if {![string match AND2* [[$shared_inst getMaster] getName]]} {
    error "eco netlist: [$shared_inst getName] is [[$shared_inst getMaster] getName], not a two-input AND"
  }
  set other_pin [expr {[[$shared_gate getMTerm] getName] eq "A" ? "B" : "A"}]
  set reset_inverter [driver [pin_net $shared_inst $other_pin]]
  if {![string match INV* [master_of $reset_inverter]]} {
    error "eco netlist: the other input of [$shared_inst getName] has no inverter"
  }
  set reset_net [pin_net [$reset_inverter getInst] A]

  set queue [list [pin_net $shared_inst Y]]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [signal_loads $current] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      } elseif {![only_lane_registers [pin_net $inst Y]]} {
        lappend other_loads $iterm
      }
    }
  }
  edit "[$shared_inst getName] ([[$shared_inst getMaster] getName]) feeds [llength $other_loads] pins of other registers"
}

# new cells
# The XOR drives the shared gate alone, on the latest path, and a spare
# buffer drives the lane gates. In a first attempt the XOR drove all 14
# loads and took 93 ps at SS.
set xor_master [$db findMaster XOR2x2_ASAP7_75t_R]
set nor_master [$db findMaster NOR2x1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set lane_data [odb::dbInst_create $block $xor_master eco_lane_data]
set lane_data_net [odb::dbNet_create $block eco_lane_data]
[$lane_data findITerm A] connect $data_net
[$lane_data findITerm B] connect $blocked_or_hold
[$lane_data findITerm Y] connect $lane_data_net
edit "eco_lane_data (XOR2x2) = [$data_net getName] xor [$blocked_or_hold getName]"

set lane_buffer [odb::dbInst_create $block $buffer_master eco_lane_data_buffer]
set lane_buffer_net [odb::dbNet_create $block eco_lane_data_buffered]
[$lane_buffer findITerm A] connect $lane_data_net
[$lane_buffer findITerm Y] connect $lane_buffer_net
foreach iterm $direct_loads {
  reconnect $iterm $lane_buffer_net
}
edit "eco_lane_data_buffer (BUFx4) drives [llength $direct_loads] lane gates"

if {$shared_gate ne ""} {
  reconnect $shared_gate $lane_data_net
  edit "[$shared_inst getName] pin [[$shared_gate getMTerm] getName] from [$data_net getName] to eco_lane_data"
  if {[llength $other_loads]} {
    set stage_data [odb::dbInst_create $block $nor_master eco_stage_data]
    set stage_data_net [odb::dbNet_create $block eco_stage_data]
    [$stage_data findITerm A] connect $data_inverted
    [$stage_data findITerm B] connect $reset_net
    [$stage_data findITerm Y] connect $stage_data_net
    foreach iterm $other_loads {
      reconnect $iterm $stage_data_net
      edit "[[$iterm getInst] getName] pin [[$iterm getMTerm] getName] to eco_stage_data"
    }
    edit "eco_stage_data (NOR2x1) = not ([$data_inverted getName] or [$reset_net getName])"
  }
}

# revision
# Each bit that changes takes the other tie of its pair, and the two ties
# swap nets, so the bit's loads stay on their net.
set new_revision 0x02
foreach inst [$block getInsts] {
  if {[regexp $revision_tie_regexp [$inst getName] -> bit]} {
    lappend revision_ties($bit) $inst
  }
}
set old_revision 0
foreach bit [lsort -integer [array names revision_ties]] {
  set tie ""
  foreach inst $revision_ties($bit) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set tie $inst
        set tie_pin $iterm
      }
    }
  }
  if {$tie eq "" || [llength $revision_ties($bit)] != 2} {
    error "eco netlist: revision bit $bit has no single driving tie"
  }
  set value [expr {[[$tie getMaster] getName] eq $spare_tie_high}]
  set old_revision [expr {$old_revision | ($value << $bit)}]
  if {$value == (($new_revision >> $bit) & 1)} {
    continue
  }
  set other [lindex $revision_ties($bit) [expr {[lindex $revision_ties($bit) 0] eq $tie}]]
  foreach iterm [$other getITerms] {
    if {[$iterm isOutputSignal]} {
      set other_pin $iterm
    }
  }
  set bit_net [$tie_pin getNet]
  set spare_net [$other_pin getNet]
  reconnect $tie_pin ""
  reconnect $other_pin $bit_net
  if {$spare_net ne "NULL"} {
    reconnect $tie_pin $spare_net
  }
  edit "revision bit $bit now from [$other getName]"
}
edit [format "revision 0x%02X to 0x%02X" $old_revision $new_revision]

# netlist without the physical-only cells, as the final stage writes it
file mkdir [file dirname $changed_netlist]
write_verilog -remove_cells {FILLER* DECAP*} $changed_netlist
