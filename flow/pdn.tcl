# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails reach the M9 straps through via stacks at every crossing. M8
# straps across the core would sit on those stacks and cut the short rows in
# the bank channels off the grid, so M8 runs over the macros only. The M9
# pitch puts a VDD and a VSS strap over every bank channel.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $v8_cut_pitch

# SRAM grid
# M5 straps cross the macros' M4 supply pins, M8 straps join them to M9.
# The cut pitches widen the V6 and V8 arrays to the deck's cut spacing, which
# the default via rules break.
define_pdn_grid -name sram -macro -cells [list [join $macro_cells |]] -orient {R0 MY} \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $v8_cut_pitch

pdngen
