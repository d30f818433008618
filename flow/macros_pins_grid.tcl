source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir libraries.tcl]
read_db [file join $place_dir 1_floorplan.odb]

source [file join $flow_dir macros.tcl]
source [file join $flow_dir taps.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir pdn.tcl]

write_db [file join $place_dir 2_macros_pins_grid.odb]
write_def [file join $place_dir 2_macros_pins_grid.def]
