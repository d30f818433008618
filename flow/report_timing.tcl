source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir libraries.tcl]
read_db [file join $place_dir 5_place.odb]
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

# setup and hold at the slow corner, times in ps
puts "timing: func mode, slow corner, placement parasitics, ideal clocks"
report_units
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# endpoints and goal
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "timing: [llength $paths] failing setup endpoints"
set worst [sta::format_time [sta::worst_slack_cmd max] 1]
puts "timing: setup slack $worst ps against the placement goal of $setup_goal ps:\
[expr {$worst >= $setup_goal ? "met" : "missed"}]"
