source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
set_thread_count $route_threads
read_db [file join $route_dir 7_global_route.odb]
read_guides [file join $route_dir 7_global_route.guide]
set_routing_layers -signal $route_signal_layers -clock $clock_layers

detailed_route -output_drc [file join $route_dir route_drc.rpt] -verbose 1

# antenna check, repair only where the router left faults
set antenna_faults [check_antennas]
puts "antennas: $antenna_faults nets break the rules"
if {$antenna_faults > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc [file join $route_dir route_drc.rpt] -verbose 1
  puts "antennas: [check_antennas] nets break the rules after repair"
}

write_db [file join $route_dir 8_detail_route.odb]
