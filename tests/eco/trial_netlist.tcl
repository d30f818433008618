source [file join [file dirname [info script]] .. .. flow settings.tcl]
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : [file join $final_dir $design.odb]}]
set changed_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) \
  : [file join $build_dir eco changed.v]}]

read_db $base
set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trial netlist: no instance $name"
  }
  return $inst
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# The database's own netlist, not the layout, is changed here. Connections
# to untouchable cells are made with the flag cleared.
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

# route table write enable
# The enable register's inverted output must feed only the route table's
# write logic, so that moving all of its loads behind a new register delays
# exactly that write. Scan inputs do not count as loads, so the chains stay
# as stitched.
proc is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}
set enable_register [find_inst {u_register_decode.route_we$_DFF_P_}]
set enable_net [[$enable_register findITerm QN] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && ![is_scan_input $iterm]} {
    lappend loads $iterm
  }
}

set seen [dict create $enable_net 1]
set queue [list $enable_net]
set endpoints {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_scan_input $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set endpoints [$inst getName] 1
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
  if {[llength [$net getBTerms]]} {
    error "trial netlist: the write enable reaches port [[lindex [$net getBTerms] 0] getName]"
  }
}
foreach name [lsort [dict keys $endpoints]] {
  if {![string match {u_fabric.u_router.u_route_table.*} $name]} {
    error "trial netlist: the write enable also reaches $name"
  }
}
puts "trial netlist: [$enable_net getName] has [llength $loads] loads and reaches\
  [dict size $endpoints] registers and clock gates, all in the route table"

set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_route_write_inverter]
set late_register [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] eco_route_write_late]
set write_net [odb::dbNet_create $block eco_route_write]
set late_net [odb::dbNet_create $block eco_route_write_late_n]
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $write_net
[$late_register findITerm D] connect $write_net
[$late_register findITerm QN] connect $late_net
foreach pin {CLK SE} {
  [$late_register findITerm $pin] connect [[$enable_register findITerm $pin] getNet]
}
foreach iterm $loads {
  reconnect $iterm $late_net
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
  set driver ""
  foreach inst $revision_ties($bit) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          set driver $inst
          set driver_pin $iterm
        }
      }
    }
  }
  if {$driver eq "" || [llength $revision_ties($bit)] != 2} {
    error "trial netlist: revision bit $bit has no single driving tie"
  }
  set value [expr {[[$driver getMaster] getName] eq $spare_tie_high}]
  set old_revision [expr {$old_revision | ($value << $bit)}]
  if {$value == (($new_revision >> $bit) & 1)} {
    continue
  }
  set other [lindex $revision_ties($bit) [expr {[lindex $revision_ties($bit) 0] eq $driver}]]
  foreach iterm [$other getITerms] {
    if {[$iterm isOutputSignal]} {
      set other_pin $iterm
    }
  }
  set bit_net [$driver_pin getNet]
  set spare_net [$other_pin getNet]
  reconnect $driver_pin ""
  reconnect $other_pin $bit_net
  if {$spare_net ne "NULL"} {
    reconnect $driver_pin $spare_net
  }
  puts "trial netlist: revision bit $bit now from [$other getName]"
}
puts [format "trial netlist: revision 0x%02X to 0x%02X" $old_revision $new_revision]

# netlist without the physical-only cells, as the final stage writes it
file mkdir [file dirname $changed_netlist]
write_verilog -remove_cells {FILLER* DECAP*} $changed_netlist
