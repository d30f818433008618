# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set register_outside [at_mean_arrival clk_reg]

# mesh links (clk_core)
set link_inputs [get_ports link_* -filter "direction == input"]
set link_outputs [get_ports link_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 390 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 390 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# core load, store and task ports (clk_core)
set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 250 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 250 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port (clk_reg)
# reg_req enters a two-flop synchronizer, and the host holds reg_we, reg_addr and reg_wdata stable while
# reg_req is high (four-phase handshake). All of them still get the full port budget against clk_reg.
set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# resets
# rst_core_n and rst_reg_n are asserted asynchronously and released through a synchronizer in each domain
set resets [get_ports {rst_core_n rst_reg_n}]
# asynchronous inputs without input delay, bounded by one core period to keep the wire to the clear pins short
set_max_delay $core_period -ignore_clock_latency -from $resets
# the synchronizers take the release at any time and the tester holds the resets still in shift, so no hold check
set_false_path -hold -from $resets
