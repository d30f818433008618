source [file join [file dirname [info script]] settings.tcl]
read_db [file join $place_dir 5_place.odb]

# trial global route, not saved
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file [file join $place_dir congestion_places.rpt]
