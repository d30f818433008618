source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir port_buffers.tcl]
set_thread_count $route_threads
set ::clock_tree_built 1
read_db [file join $route_dir 8_detail_route.odb]
source [file join $flow_dir corners.tcl]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $clock_layers

# extracted wires for the repair
# Repair reads the parasitics of a SPEF file, and estimates only the nets
# that it changes. On the routed wires a slew that met its limit on the
# global routes was up to 63 ps over it, and setup up to 83 ps worse.
set rules [file join $platform_dir rcx_patterns.rules]
set spef [file join $route_dir 8_detail_route.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
puts "route repair: before"
report_scene_timing
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
allow_slvt
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
check_port_buffers [ord::get_db_block] "the routed repair"
detailed_placement

# decoupling cells and fill
# This repair is the last stage that adds cells, so the decoupling cells
# take the free row space now, and the route below keeps its spacing to
# them. Fillers take the gaps narrower than the smallest one. The fill
# takes the widest cell first, in the threshold flavour of its neighbours.
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
global_route -end_incremental
check_placement -verbose

set drc_report [file join $route_dir repair_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# second pass over what the repair routing left
# After the hold buffers of layout L4 the router ended with one short at
# the notch corner, where the inner edges crowd the tracks. A further pass
# on the routed wires cleared it.
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers > 0} {
  puts "route repair: $markers router markers left, routing again"
  detailed_route -output_drc $drc_report -verbose 1
}
puts "antennas: [check_antennas] nets break the rules"

extract_parasitics -for_timing -ext_model_file $rules
puts "route repair: after"
report_scene_timing
report_check_types -max_slew -max_capacitance -violators

write_db [file join $route_dir 9_route_repair.odb]
