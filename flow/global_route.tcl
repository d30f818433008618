source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir port_buffers.tcl]
file mkdir $route_dir
set ::clock_tree_built 1
read_db [file join $cts_dir 6_cts.odb]
source [file join $flow_dir corners.tcl]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

# global route on M2 to M7
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $global_route_adjustment
global_route -verbose -congestion_report_file [file join $route_dir congestion.rpt]

estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# repair on global route wires
# Slew and load keep a margin for the detours that detailed routing adds.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
allow_slvt
repair_timing -setup -setup_margin $global_route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $global_route_setup_margin
check_port_buffers [ord::get_db_block] "the global route repair"

# legalize the repairs and route them
# The incremental route accepts overflow only under -allow_congestion, which
# stays off. A second route from scratch here once cost 41 ps of setup.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts "global route: after repair"
report_scene_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route
check_antennas

write_guides [file join $route_dir 7_global_route.guide]
write_db [file join $route_dir 7_global_route.odb]
