source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
file mkdir $final_dir
set ::clock_tree_built 1
read_db [file join $route_dir 9_route_repair.odb]
source [file join $flow_dir corners.tcl]

global_connect
check_placement -verbose

# router checks on the filled layout
drt::check_drc -output_file [file join $final_dir drc.rpt]
puts "antennas: [check_antennas] nets break the rules"

# Extraction drops the router's patches, so the layout is written first.
write_db [file join $final_dir $design.odb]
write_def [file join $final_dir $design.def]
write_verilog -remove_cells {FILLER* DECAP*} [file join $final_dir $design.v]

# timing on extracted wires, every mode and corner
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_scene_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_wire_length -summary -detailed_route
