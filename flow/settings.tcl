# design and build
set design fmb
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set place_dir [file join $build_dir place]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : [file join $build_dir synth fmb.v]}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : [file join $flow_dir .. constraints fmb_func.sdc]}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "fmb"}]

set_thread_count 4

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# side and notch in um of the L-shaped die
proc outline {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch [$die xMax]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax]} {
      set notch [expr {min($notch, $x)}]
    }
  }
  return [list [expr {double([$die xMax]) / $dbu}] [expr {double($notch) / $dbu}]]
}

# platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
  : [file join $::env(FLOW_HOME) platforms asap7]}]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set macro_cells {fakeram7_256x32 fakeram7_128x64 fakeram7_64x28}
set corner_tag SS
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan
# utilization counts standard cells and macros over the L-shaped core
set start_utilization 0.58
set core_margin 1.08
# the outline steps in units of four rows so that both arms end on a row boundary
set outline_step 1.08
set notch_keepout_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set notch_keepout_margin 0.2

# macros
set bank_cell fakeram7_256x32
set descriptor_cell fakeram7_128x64
set task_cell fakeram7_64x28
set banks_per_field 16
set banks_per_row 8
# pin channel between two banks that face each other
set bank_channel 8.0
# macro origins on rows and on M4 tracks (0.270 um and 0.048 um)
set macro_y_step 2.16
# stacked macros keep a gap for the wires from their edge pins
set macro_stack_gap 0.5

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo {1.08 1.08}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set core_pin_pitch 0.192
set core_pin_corner_gap 3.0
set core_pin_length 0.192
# the router takes the notch for an obstruction, so the core pins stand back from its edges
set core_pin_inset 0.072

# power grid
set rail_width 0.018
# every bank channel (5.8 um of rows) must hold a VDD and a VSS strap
set m9_width 0.40
set m9_spacing 0.20
set m9_pitch 4.32
set m5_width 0.12
set m8_width 0.40
set macro_strap_pitch 2.16
set macro_strap_offset 0.54
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 16
set plain_flop_regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$}
set async_flop_cells DFFASR*
set clock_gate_cells ICG*
set reset_chain_patterns {*reset_control.*}
set synchronizer_first_stages {*first_stage*}
set clock_ports {clk_core clk_reg}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_root_buffer $scan_enable_buffer
set scan_band 10.0

# spares
# One cluster covers a change of a few gates and a register. The delay
# cells are the hold repair's own buffer, the only hold fix left to a
# metal-only change.
set spare_prefix spare_
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_cluster {
  NAND2x1_ASAP7_75t_R nand2
  NOR2x1_ASAP7_75t_R nor2
  INVx1_ASAP7_75t_R inverter_0
  INVx1_ASAP7_75t_R inverter_1
  AOI22x1_ASAP7_75t_R aoi22
  OAI22x1_ASAP7_75t_R oai22
  XOR2x2_ASAP7_75t_R xor2
  BUFx4_ASAP7_75t_R buffer
  BUFx2_ASAP7_75t_R delay_0
  BUFx2_ASAP7_75t_R delay_1
  BUFx2_ASAP7_75t_R delay_2
  SDFHx1_ASAP7_75t_R flop
}
set spare_clock_port clk_core
# register names and clusters for each unit that a late change most likely
# touches; the database escapes brackets in names
set spare_priority_units {
  {u_register_decode\.} 3
  {u_fabric\.u_router\.u_route_table\.} 2
  {u_task_trigger\.} 3
  {u_local_store\.u_hub\.g_[a-z]+_lane\\?\[[0-9]+\\?\]} 1
  {u_fabric\.engine\\?\[[0-9]+\\?\]} 1
}
# largest distance in um from a placed cell to the nearest cluster
set spare_reach 14.0
set revision_tie_regexp {^u_register_decode\.u_revision\.g_bit\\?\[([0-7])\\?\]\.}

# routing
set signal_layers M1-M7
set clock_layers M4-M7
set top_signal_layer M7

# picture: fine enough that standard cells are drawn
set picture_resolution 0.1

# floorplan check
set utilization_limits {0.55 0.72}
set core_pin_reach 40.0
set macro_count 35

# placement
set place_seed 7
# Electrical repair adds no SLVT cells. Timing repair may use them, within
# the quarter of the cells that the specification allows.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* *_ASAP7_75t_SL}
set timing_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
proc allow_slvt {} {
  global timing_dont_use_cells
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $timing_dont_use_cells
}
set setup_margin 0

# timing
# worst setup slack in ps allowed at placement
set setup_goal -36

# floorplan choices of the layout
source [file join $flow_dir layouts $layout.tcl]
