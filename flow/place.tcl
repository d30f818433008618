source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir libraries.tcl]
read_db [file join $place_dir 4_global.odb]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# channel regions off
# The regions have put the bank slices into their channels. Repair buffers
# join no region, and with the regions still there legalization pushed the
# buffers of the return wires up to 137 um away, so they go before repair.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# electrical limits and long wires
# The scan outputs and the far link pins have no slew limit of their own,
# so a wire length bound buffers them.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# setup before the clock tree
allow_slvt
repair_timing -setup -setup_margin $setup_margin
source [file join $flow_dir scan_enable_repeaters.tcl]

detailed_placement
improve_placement
check_placement -verbose

write_db [file join $place_dir 5_place.odb]
write_def [file join $place_dir $design.def]
