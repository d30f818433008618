# clk_reg and clk_core are asynchronous. Every path between them enters a two-flop synchronizer or carries a
# word that the register handshake holds stable, so each keeps a delay bound and only its hold check goes.
set front_end u_register_front_end
set core_side u_register_core_side

# request and reset notice acknowledge, clk_reg to clk_core
set launch [get_cells [list $front_end.request* $front_end.reset_notice_ack*]]
set capture [get_cells [list $core_side.u_request_synchronizer.first_stage* u_reset_notice.u_ack_synchronizer.first_stage*]]
# synchronizer inputs get one core period, which keeps the flight time short against the resolution time
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
# no hold check between asynchronous clocks
set_false_path -hold -from $launch -to $capture

# acknowledge and reset notice, clk_core to clk_reg
set launch [get_cells [list $core_side.acknowledge* u_reset_notice.notice*]]
set capture [get_cells [list $front_end.u_acknowledge_synchronizer.first_stage* $front_end.u_notice_synchronizer.first_stage*]]
# synchronizer inputs get one core period, as for the request
set_max_delay $core_period -ignore_clock_latency -from $launch -to $capture
# no hold check between asynchronous clocks
set_false_path -hold -from $launch -to $capture

# held write, address and write data, clk_reg to clk_core
set launch [get_cells [list $front_end.write* $front_end.address*]]
set capture [get_cells [list $core_side.access_write* $core_side.access_address*]]
# the front end stops loading these a register clock before the request rises, and the core side loads
# them two core clocks after the request reaches its synchronizer, so three core periods settle them in time
set_max_delay [expr {3 * $core_period}] -ignore_clock_latency -from $launch -to $capture
# the word is stable while it is loaded, so it has no hold check
set_false_path -hold -from $launch -to $capture

# held read data, clk_core to clk_reg
set launch [get_cells $core_side.read_data*]
set capture [get_cells $front_end.reg_rdata*]
# loaded with the acknowledge and taken by the front end only after the acknowledge has passed its
# synchronizer, at least a register clock later, so the bound of the write data leaves even more margin
set_max_delay [expr {3 * $core_period}] -ignore_clock_latency -from $launch -to $capture
# the word is stable while it is loaded, so it has no hold check
set_false_path -hold -from $launch -to $capture
