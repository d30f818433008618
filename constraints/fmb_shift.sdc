set constraints_dir [file dirname [info script]]
source $constraints_dir/fmb_period.sdc

# clocks
# both clocks come from the tester at 100 MHz while the chains shift
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan enable is high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test mode is high in shift and drives every internal reset straight from its pin
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/fmb_environment.sdc
source $constraints_dir/fmb_ports.sdc

# scan ports
# both shift clocks have the same period and edges, so clk_core serves for chains of either clock
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

source $constraints_dir/fmb_crossings.sdc
