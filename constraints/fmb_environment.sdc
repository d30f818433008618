# uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical Liberty view only, so their own delays carry 10%
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports link_* -filter "direction == output"]
set_load 5 [get_ports core_* -filter "direction == output"]
set_load 10 [get_ports reg_* -filter "direction == output"]
set_load 10 [get_ports scan_out*]
