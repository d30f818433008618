# stage folders
set cts_dir [file join $build_dir cts]
set route_dir [file join $build_dir route]
set final_dir [file join $build_dir final]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join $flow_dir .. constraints fmb_shift.sdc]}]

# timing corners and modes
set corner_tags {slow SS typical TT fast FF}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set flow_corners {slow fast}
set flow_modes {func shift}

# clock tree
# The tree and its gates are SLVT, which takes about 70 ps off the insertion
# delay at SS and 25 ps at FF. Port paths get no credit for the common part
# of the tree, so their setup and hold checks each pay a tenth of it in
# derates.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set register_clock_gate ICGx1_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 20
# The leaves aim at 44 ps of slew, so that BUFx4f and BUFx6f can drive
# clusters of registers. The tree builder's own aim is tighter, and it binds
# whatever the sink limit.
set clock_slew 44
set clock_sink_slew 55
set sram_clock_pin clk
set sram_clock_gate ICGx5_ASAP7_75t_SL
set sram_gate_gap 1.5

# repair after the tree
# Hold buffers from the tree's estimate stay for good, while the repairs on
# routed wires add what is still short, so the tree keeps only 2 ps of hold
# in hand.
set tree_setup_margin 10
set tree_hold_margin 2

# clock report limits in ps
set port_register_limit 30
set clock_pin_slew_limit 60
set clock_slew_corner typical
set timed_port_patterns {link_* core_* reg_*}

# routing
# Signal wires start on M2 and M1 serves only pin access. Router jogs on M1
# through a cell pin widened the pin's metal around its V0, which the kit's
# V0.M1.AUX.3 rule forbids and the router does not check.
set route_signal_layers M2-M7
set route_threads 8
set global_route_adjustment 0.0
# Setup read up to 49 ps worse on the routed wires than on the global
# routes, so repair on the global routes keeps 40 ps in hand. Hold repair
# keeps the same setup margin, because its buffers on shared paths had
# spent the setup slack that routing then took.
set global_route_setup_margin 40
set route_setup_margin 10
set route_hold_margin 5
set route_slew_margin 20
set route_cap_margin 20
set antenna_margin 10

