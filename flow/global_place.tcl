source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir libraries.tcl]
read_db [file join $place_dir 3_scan.odb]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]

write_db [file join $place_dir 4_global.odb]
