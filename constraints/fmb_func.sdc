set constraints_dir [file dirname [info script]]
source $constraints_dir/fmb_period.sdc

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# the chains shift only in the tester's shift mode, so scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode bypasses the reset synchronizers for the tester and is low in functional operation
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/fmb_environment.sdc
source $constraints_dir/fmb_ports.sdc

# scan ports
# scan_in carries no functional data and stays still in this mode, and a chain may start in either clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# a still scan_in has no hold check
set_false_path -hold -from [get_ports scan_in*]
# scan_out is not observed in this mode, and a chain may end in either clock
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# nothing samples scan_out in this mode, so it has no hold check
set_false_path -hold -to [get_ports scan_out*]

source $constraints_dir/fmb_crossings.sdc
