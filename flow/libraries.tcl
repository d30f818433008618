# slow corner liberty for every threshold flavour and the macros
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
}
foreach cell $macro_cells {
  read_liberty [file join $lib_dir $cell.lib]
}
