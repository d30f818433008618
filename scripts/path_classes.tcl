source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $flow_dir route_settings.tcl]
package require json

# corner and inputs
# SS gives the setup paths and FF the hold paths, each on the parasitics
# that the sign-off extracted for that corner.
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  puts "path classes: no report at corner '$corner'"
  exit 2
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set def_file [file join $final_dir fmb.def]
set spef_file [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) \
  : [file join $build_dir signoff fmb parasitics $corner.spef]}]
set report_file [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) \
  : [file join $build_dir paths classes_$corner.txt]}]
foreach file [list $def_file $spef_file] {
  if {![file readable $file]} {
    puts "path classes: cannot read $file"
    exit 2
  }
}
file mkdir [file dirname $report_file]

# libraries, layout, parasitics and constraints
foreach vt $vt_names {
  dict for {group date} $library_dates {
    read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]]
  }
}
foreach cell $macro_cells {
  read_liberty [file join $lib_dir $cell.lib]
}
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach cell $macro_cells {
  read_lef [file join $lef_dir $cell.lef]
}
read_def $def_file

# The port budgets ask for clock arrivals, so the wires are read before the
# constraints and again after them, as the sign-off does.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef_file

# one path class: the worst paths to distinct endpoints, as parsed json
proc class_paths {arguments} {
  global side work_file
  set count 10
  report_checks -path_delay $side -format json -group_path_count $count -endpoint_path_count 1 \
    -fields {capacitance slew} {*}$arguments > $work_file
  set channel [open $work_file]
  set text [read $channel]
  close $channel
  # warnings of the timer may come ahead of the report
  set first [string first "\{\"checks\"" $text]
  if {$first < 0} {
    return {}
  }
  return [dict get [json::json2dict [string range $text $first end]] checks]
}

# wire and cell parts of the data path
# Each output pin ends a cell arc and each input pin a wire, so the step of
# the arrival into a pin goes to the one or the other.
proc path_row {check} {
  set points [dict get $check source_path]
  set start [dict get [lindex $points 0] arrival]
  set wire 0.0
  set cell 0.0
  set stages 0
  set buffers 0
  set previous $start
  foreach point [lrange $points 1 end] {
    set step [expr {[dict get $point arrival] - $previous}]
    set previous [dict get $point arrival]
    if {[dict exists $point capacitance]} {
      set cell [expr {$cell + $step}]
      incr stages
      if {[regexp {^(BUF|HB)} [dict get $point cell]] || [string match hold* [dict get $point instance]]} {
        incr buffers
      }
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  set data [expr {[dict get $check data_arrival_time] - $start}]
  set share_wire [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  return [list [expr {[dict get $check slack] * 1e12}] [dict get $check startpoint] [dict get $check endpoint] \
    [expr {$data * 1e12}] $share_wire [expr {$data > 0 ? 100.0 - $share_wire : 0.0}] $stages $buffers]
}

set work_file [file join [file dirname $report_file] classes_$corner.json]
set macros [get_cells -hierarchical *u_macro]
set hub {}
set banks $macros
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match u_local_store.u_hub.* $name]} {
    lappend hub $register
  } elseif {[string match u_local_store.g_bank* $name]} {
    lappend banks $register
  }
}
set classes [list \
  "SRAM-launched" [list [list -from $macros]] \
  "SRAM-captured" [list [list -to $macros]] \
  "hub to bank" [list [list -from $hub -to $banks]] \
  "port paths" [list [list -from [all_inputs]] [list -to [all_outputs]]]]

set output [open $report_file w]
puts $output "# path classes at $corner ($side), on [file tail $def_file] and [file tail $spef_file]"
puts $output "class\trank\tslack_ps\tdata_ps\twire_pct\tcell_pct\tstages\tbuffers\tstartpoint\tendpoint"
set worst {}
foreach {class queries} $classes {
  set rows {}
  foreach query $queries {
    foreach check [class_paths $query] {
      lappend rows [path_row $check]
    }
  }
  if {![llength $rows]} {
    puts "path classes: FAIL no path in the class $class"
    exit 1
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 9]
  set rank 0
  foreach row $rows {
    lassign $row slack start end data wire cell stages buffers
    incr rank
    puts $output [format "%s\t%d\t%.1f\t%.1f\t%.0f\t%.0f\t%d\t%d\t%s\t%s" \
      $class $rank $slack $data $wire $cell $stages $buffers $start $end]
  }
  dict set worst $class [lindex $rows 0 0]
  puts [format "path classes: %s at %s, worst slack %.1f ps over %d paths" $class $corner [lindex $rows 0 0] [llength $rows]]
}
close $output
file delete $work_file

# margin of the SRAM timing view
# The view is typical only and carries a 10% derate, so a slower
# clock-to-output adds its delay times 1.10 to the launched paths. A
# larger setup or hold time of the macro comes off the captured paths
# one for one.
if {$side eq "max"} {
  puts [format "path classes: SRAM clock-to-output may grow by %.1f ps, its setup time by %.1f ps before setup fails at SS" \
    [expr {[dict get $worst SRAM-launched] / 1.10}] [dict get $worst SRAM-captured]]
} else {
  puts [format "path classes: SRAM hold time may grow by %.1f ps before hold fails at FF" \
    [dict get $worst SRAM-captured]]
}
puts "path classes: written to $report_file"
