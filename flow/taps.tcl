# rows around the macros and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]
