# gatesyn tools/synth.tcl OUT_DIR LIB_DIR THREADS [NAME=VALUE ..]
lassign $argv out_dir lib_dir threads
set parameters [lrange $argv 3 end]
set top fmb

set_thread_count $threads

# slow corner, LVT first
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS.lib
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# cells
# this replaces the platform's list, which also bars SDF* and ICG* that scan and the clock gate wrappers need.
# Flops without a scan twin (DFFHQx4, DFFLQx4) and latches are barred. The asynchronously cleared flop stays
# for the reset synchronizers, which are kept off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx*_ASAP7* DLLx*_ASAP7*}

# wires
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram7_64x28} {
  read_lef $lef_dir/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# design
set rtl_options [list -top $top]
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options [lsort [glob rtl/*.sv]]

# registers keep the names of the RTL for the sign-off comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/fmb_func.sdc

# clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

# the revision's tie cells stay, the unconnected ones too, for a later metal change
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
