source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir port_buffers.tcl]
file mkdir $cts_dir
read_db [file join $place_dir 5_place.odb]
source [file join $flow_dir corners.tcl]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires
# The platform prices clock wires at about 51 ohm/um, while the tree runs
# on M5 at about 19.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off their gates
# Left on, the tree builder balances each macro pin against the registers
# and so clocks its gate up to 125 ps ahead of them. Without its load each
# SRAM's clock gate is a leaf of the register tree, and the pin goes back
# on the gate once the tree stands.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# SRAM clock gates
# An ICGx1 drives the 25 fF of an SRAM clock pin and 30 um of wire with
# over 400 ps of slew at the slow corner, which clocks the macro some
# 240 ps after the registers. Each gate that drives an SRAM takes a
# stronger cell and moves beside the clock pin, into the channel that the
# pin faces.
set dbu [$block getDbUnitsPerMicron]
set sram_gate_master [[ord::get_db] findMaster $sram_clock_gate]
set gap [expr {round($sram_gate_gap * $dbu)}]
foreach {pin net} $sram_clocks {
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    $gate swapMaster $sram_gate_master
    set width [$sram_gate_master getWidth]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $gate setLocation $x $y
  }
}

# register clock gates
set register_gate_master [[ord::get_db] findMaster $register_clock_gate]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $register_gate_master
    incr swapped
  }
}
puts "tree: $swapped register clock gates now $register_clock_gate"

# port buffers
# Every switching port gets a buffer of its own, so that no port meets the
# logic inside directly.
buffer_ports

# An input port that the placement repair had buffered gets no buffer here,
# and its buffer could sit more than 100 um inside the die, so the port's
# driver saw the whole wire (N50's W valid input missed setup by 3.5 ps
# behind 241 ps of slew). Each input port's buffer is moved to its pin and
# made strong enough to drive that wire, because a BUFx2 at the pin left
# the block's S link inputs at 0 ps.
set port_input_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set moved 0
foreach bterm [buffered_ports $block] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst swapMaster $port_input_buffer
  incr moved
}
puts "port buffers: $moved input buffers moved to their pins as [$port_input_buffer getName]"
keep_port_nets $block
detailed_placement

estimate_parasitics -placement
allow_slvt
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_slew -max_sink_slew $clock_sink_slew

foreach {pin net} $sram_clocks {
  $pin connect $net
}

# spare flops now in the tree, kept from every later repair
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "tree: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# setup and hold in both modes at both corners
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin -setup_margin $tree_setup_margin
check_port_buffers $block "the tree's repair"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "tree: after repair"
report_scene_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [file join $cts_dir 6_cts.odb]
