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
foreach file [list $def_file $spef_file $func_sdc] {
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

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc is_buffer_cell {instance} {
  set cell [$instance liberty_cell]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

# rising clock arrival at a pin, on the side of the check
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

# registers and macros
set macros [get_cells -hierarchical *u_macro]
set bank_macros [get_cells -hierarchical u_local_store.g_bank*u_macro]
set registers {}
set hub {}
set banks {}
foreach register [all_registers -cells] {
  if {[get_property $register is_macro]} {
    continue
  }
  lappend registers $register
  set name [get_full_name $register]
  if {[string match u_local_store.u_hub.* $name]} {
    lappend hub $register
  } elseif {[string match u_local_store.g_bank* $name]} {
    lappend banks $register
  }
}

# registers behind a clock gate
# Each gate's output is followed through the clock buffers to the clock
# pins it reaches.
set gated {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set waiting [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $waiting]} {
    set pin [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set instance [$load instance]
      if {[is_buffer_cell $instance]} {
        lappend waiting {*}[get_pins -of_objects $instance -filter "direction == output"]
      } elseif {![get_property $instance is_macro] && [sta::is_clock $load]} {
        dict set gated [get_full_name $instance] [list [get_full_name $gate] $load]
      }
    }
  }
}

# mean clock arrival of the ungated registers of clk_core
# Arrivals are read from the timing graph, so it is updated first.
sta::worst_slack_cmd $side
set core_clock [get_clocks clk_core]
set sums {min 0.0 max 0.0}
set count 0
foreach pin [all_registers -clock $core_clock -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance is_macro] || [dict exists $gated [get_full_name $instance]]} {
    continue
  }
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    continue
  }
  dict set sums min [expr {[dict get $sums min] + $early}]
  dict set sums max [expr {[dict get $sums max] + $late}]
  incr count
}
if {!$count} {
  puts "path classes: FAIL no ungated register of clk_core"
  exit 1
}
set ungated_mean [dict map {key sum} $sums {expr {$sum / $count}}]

# reference pins of the port budgets, by clock
set references {}
foreach key [array names ::clock_arrival::chosen] {
  dict set references [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
}

# one query: the worst paths to distinct endpoints, as parsed json
proc class_paths {arguments} {
  global side work_file
  report_checks -path_delay $side -format json -group_path_count 10 -endpoint_path_count 1 \
    -fields {capacitance slew} {*}$arguments > $work_file
  set channel [open $work_file]
  set text [read $channel]
  close $channel
  # warnings of the timer may come ahead of the report
  set first [string first "\{\"checks\"" $text]
  if {$first < 0} {
    puts "path classes: FAIL cannot parse the report for $arguments"
    exit 1
  }
  return [dict get [json::json2dict [string range $text $first end]] checks]
}

# endpoints of one query with negative slack
proc failing_endpoints {arguments} {
  global side
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 {*}$arguments] {
    dict set ends [get_full_name [$end pin]] 1
  }
  return [dict keys $ends]
}

# wire and cell parts of the data path, with the clock arrivals
# Each output pin ends a cell arc and each input pin a wire, so the step of
# the arrival into a pin goes to the one or the other.
proc path_row {check} {
  global side references ungated_mean
  set points [dict get $check source_path]
  set start [dict get [lindex $points 0] arrival]
  set wire 0.0
  set cell 0.0
  set stages 0
  set buffers 0
  set holds 0
  set previous $start
  foreach point [lrange $points 1 end] {
    set step [expr {[dict get $point arrival] - $previous}]
    set previous [dict get $point arrival]
    if {[dict exists $point capacitance]} {
      set cell [expr {$cell + $step}]
      incr stages
      set hold [expr {[string match hold* [dict get $point instance]] || [string match HB* [dict get $point cell]]}]
      if {[regexp {^(BUF|HB)} [dict get $point cell]] || $hold} {
        incr buffers
      }
      incr holds $hold
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  set data [expr {[dict get $check data_arrival_time] - $start}]
  set share_wire [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]

  # A port launches at its reference pin, which the json leaves out.
  set launch ""
  if {[dict exists $check source_clock_path]} {
    set launch [ps [dict get [lindex [dict get $check source_clock_path] end] arrival]]
  } elseif {[dict exists $check source_clock] && [dict exists $references [dict get $check source_clock]]} {
    set arrival [clock_arrival [dict get $references [dict get $check source_clock]] $side]
    if {$arrival ne ""} {
      set launch [ps $arrival]
    }
  }
  set capture ""
  set offset ""
  if {[dict exists $check target_clock_path]} {
    set capture [ps [dict get [lindex [dict get $check target_clock_path] end] arrival]]
    set offset [expr {$capture - [ps [dict get $ungated_mean [expr {$side eq "max" ? "min" : "max"}]]]}]
  }
  set crpr [expr {[dict exists $check crpr] ? [ps [dict get $check crpr]] : 0.0}]
  return [list [ps [dict get $check slack]] [dict get $check startpoint] [dict get $check endpoint] \
    [ps $data] $share_wire [expr {$data > 0 ? 100.0 - $share_wire : 0.0}] $stages $buffers $holds \
    $launch $capture $crpr $offset]
}

# path classes
# Each path belongs to one class: inputs by their port, outputs, hub to
# bank, then by the capture clock (gated) for register launches and by the
# launch for macro launches, and the rest.
set clock_ports [get_ports {clk_core clk_reg}]
set link_inputs [get_ports link_* -filter "direction == input"]
set core_inputs [get_ports core_* -filter "direction == input"]
set other_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(link_|core_|clk_core$|clk_reg$)} [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set outputs [get_ports {link_* core_*} -filter "direction == output"]
set gated_cells {}
set ungated {}
set ungated_nonbank {}
set gated_nonbank {}
set bank_names {}
foreach register $banks {
  dict set bank_names [get_full_name $register] 1
}
foreach register $registers {
  set name [get_full_name $register]
  set bank [dict exists $bank_names $name]
  if {[dict exists $gated $name]} {
    lappend gated_cells $register
    if {!$bank} {
      lappend gated_nonbank $register
    }
  } else {
    lappend ungated $register
    if {!$bank} {
      lappend ungated_nonbank $register
    }
  }
}
set other_macros {}
foreach macro $macros {
  if {![string match u_local_store.g_bank* [get_full_name $macro]]} {
    lappend other_macros $macro
  }
}
set launchers_not_hub {}
set hub_names {}
foreach register $hub {
  dict set hub_names [get_full_name $register] 1
}
foreach register $registers {
  if {![dict exists $hub_names [get_full_name $register]]} {
    lappend launchers_not_hub $register
  }
}
set classes [list \
  "link inputs" [list [list -from $link_inputs]] \
  "core inputs" [list [list -from $core_inputs]] \
  "register-port and other inputs" [list [list -from $other_inputs]] \
  "outputs" [list [list -from [concat $registers $macros] -to $outputs]] \
  "hub to bank" [list [list -from $hub -to [concat $banks $bank_macros]]] \
  "gated captures" [list [list -from $launchers_not_hub -to $gated_cells] [list -from $hub -to $gated_nonbank]] \
  "SRAM-launched" [list [list -from $macros -to [concat $registers $macros]]] \
  "other register to register" [list [list -from $launchers_not_hub -to [concat $ungated $macros]] \
    [list -from $hub -to [concat $ungated_nonbank $other_macros]]]]

set work_file [file join [file dirname $report_file] classes_$corner.json]
set output [open $report_file w]
puts $output "# path classes at $corner ($side), on [file tail $def_file], [file tail $spef_file] and [file tail $func_sdc]"
puts $output [format "# ungated clk_core registers: %d, mean clock arrival %.1f ps early, %.1f ps late; gated registers: %d" \
  $count [ps [dict get $ungated_mean min]] [ps [dict get $ungated_mean max]] [dict size $gated]]
dict for {clock pin} $references {
  puts $output [format "# reference pin of %s: %s, clock arrival %.1f ps early, %.1f ps late" $clock \
    [get_full_name $pin] [ps [clock_arrival $pin min]] [ps [clock_arrival $pin max]]]
}
puts $output [join {class rank slack_ps data_ps wire_pct cell_pct stages buffers hold_buffers launch_clock_ps \
  capture_clock_ps crpr_ps capture_offset_ps startpoint endpoint} \t]
set worst {}
set checks {}
set failing_all {}
foreach {class queries} $classes {
  set rows {}
  set failing {}
  foreach query $queries {
    foreach check [class_paths $query] {
      lappend rows [path_row $check]
      dict set checks [dict get $check endpoint] $check
    }
    foreach end [failing_endpoints $query] {
      dict set failing $end 1
      dict set failing_all $end 1
    }
  }
  if {![llength $rows]} {
    puts "path classes: FAIL no path in the class $class"
    exit 1
  }
  set kept {}
  set ends {}
  foreach row [lsort -real -index 0 $rows] {
    if {[dict exists $ends [lindex $row 2]]} {
      continue
    }
    dict set ends [lindex $row 2] 1
    lappend kept $row
  }
  set rows [lrange $kept 0 9]
  set rank 0
  foreach row $rows {
    lassign $row slack start end data wire cell stages buffers holds launch capture crpr offset
    incr rank
    set clocks [lmap value [list $launch $capture $crpr $offset] {
      expr {$value eq "" ? "-" : [format %.1f $value]}
    }]
    puts $output [format "%s\t%d\t%.1f\t%.1f\t%.0f\t%.0f\t%d\t%d\t%d\t%s\t%s\t%s" \
      $class $rank $slack $data $wire $cell $stages $buffers $holds [join $clocks \t] $start $end]
  }
  dict set worst $class [lindex $rows 0]
  puts $output [format "# %s: %d failing endpoints" $class [dict size $failing]]
  puts [format "path classes: %s at %s, worst slack %.1f ps over %d paths, %d failing endpoints" \
    $class $corner [lindex $rows 0 0] [llength $rows] [dict size $failing]]
}
file delete $work_file
# An endpoint that fails from two classes counts once here.
puts $output [format "# all classes: %d failing endpoints, worst slack %.1f ps of the whole layout" \
  [dict size $failing_all] [ps [sta::worst_slack_cmd $side]]]
puts [format "path classes: worst slack of the layout %.1f ps, %d failing endpoints in the classes" \
  [ps [sta::worst_slack_cmd $side]] [dict size $failing_all]]

# clock path of a pin, from the clock port to its driver
proc clock_path {pin} {
  set path {}
  while {1} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $other
    }
    if {$driver eq ""} {
      break
    }
    set instance [$driver instance]
    set path [linsert $path 0 $instance]
    set clock_input ""
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set clock_input $input
      }
    }
    if {$clock_input eq ""} {
      break
    }
    set pin $clock_input
  }
  return $path
}

# worst link input by part
# At hold the reference pin launches early and the register captures late,
# at setup the other way round, and the part of the two clock paths that
# they share is what CRPR may take back.
set row [dict get $worst "link inputs"]
set check [dict get $checks [lindex $row 2]]
set points [dict get $check source_path]
set reference [dict get $references clk_core]
set capture_pin [sta::find_pin [dict get [lindex [dict get $check target_clock_path] end] pin]]
set launch_path [clock_path $reference]
set capture_path [clock_path $capture_pin]
set depth 0
foreach one $launch_path other $capture_path {
  if {$one ne $other || $one eq ""} {
    break
  }
  incr depth
}
set branch [lindex $capture_path [expr {$depth - 1}]]
set branch_output [get_pins -of_objects $branch -filter "direction == output"]
set common_early [clock_arrival $branch_output min]
set common_late [clock_arrival $branch_output max]
set launch [clock_arrival $reference $side]
set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
set crpr [dict get $check crpr]
set check_time [dict get $check margin]
if {$side eq "min"} {
  set uncertainty [expr {[dict get $check required_time] - $capture - $crpr - $check_time}]
} else {
  set uncertainty [expr {$capture + [$core_clock period] + $crpr - $check_time - [dict get $check required_time]}]
}
set input_delay [expr {[dict get [lindex $points 0] arrival] - $launch}]

# data path by part
set parts {}
set cells 0
set previous [dict get [lindex $points 0] arrival]
foreach point [lrange $points 1 end] {
  set step [expr {[dict get $point arrival] - $previous}]
  set previous [dict get $point arrival]
  set instance [dict get $point instance]
  if {![dict exists $point capacitance]} {
    set part wire
  } elseif {!$cells} {
    set part "port buffer $instance ([dict get $point cell])"
  } elseif {[string match hold* $instance] || [string match HB* [dict get $point cell]]} {
    set part "hold buffer $instance ([dict get $point cell])"
  } else {
    set part "cell $instance ([dict get $point cell])"
  }
  dict set parts $part [expr {([dict exists $parts $part] ? [dict get $parts $part] : 0.0) + $step}]
  incr cells [dict exists $point capacitance]
}
set check_name [expr {$side eq "min" ? "hold" : "setup"}]
set launch_side [expr {$side eq "min" ? "early" : "late"}]
set capture_side [expr {$side eq "min" ? "late" : "early"}]
puts $output "# $check_name of the worst link input at $corner: [dict get $check startpoint] to [dict get $check endpoint]"
puts $output [format "reference pin\t%s" [get_full_name $reference]]
puts $output [format "branch point\t%s (%s), depth %d of %d on the capture clock path" [get_full_name $branch] \
  [get_property $branch ref_name] $depth [llength $capture_path]]
puts $output [format "reference clock arrival, %s\t%.1f" $launch_side [ps $launch]]
puts $output [format "input delay\t%.1f" [ps $input_delay]]
dict for {part delay} $parts {
  puts $output [format "%s\t%.1f" $part [ps $delay]]
}
puts $output [format "data arrival\t%.1f" [ps [dict get $check data_arrival_time]]]
puts $output [format "capture clock arrival, %s\t%.1f" $capture_side [ps $capture]]
puts $output [format "%s uncertainty\t%.1f" $check_name [ps $uncertainty]]
puts $output [format "CRPR credit\t%.1f" [ps $crpr]]
puts $output [format "common path late minus early at the branch point\t%.1f" [ps [expr {$common_late - $common_early}]]]
puts $output [format "register %s time\t%.1f" $check_name [ps $check_time]]
puts $output [format "required time\t%.1f" [ps [dict get $check required_time]]]
puts $output [format "slack\t%.1f" [ps [dict get $check slack]]]

# gated branches against the ungated registers' mean
set branches {}
dict for {register found} $gated {
  lassign $found gate pin
  set arrival [clock_arrival $pin [expr {$side eq "max" ? "min" : "max"}]]
  if {$arrival ne ""} {
    dict lappend branches $gate $arrival
  }
}
set offsets [lsort -real [lmap {gate arrivals} $branches {
  ps [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] \
    - [dict get $ungated_mean [expr {$side eq "max" ? "min" : "max"}]]}]
}]]
if {[llength $offsets]} {
  puts $output [format "# gated branches: %d gates, mean capture arrival minus the ungated mean from %.1f to %.1f ps, median %.1f ps" \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end] [lindex $offsets [expr {[llength $offsets] / 2}]]]
}
close $output

# margin of the SRAM timing view
# The view is typical only and carries a 10% derate, so a slower
# clock-to-output adds its delay times 1.10 to the launched paths.
if {$side eq "max"} {
  puts [format "path classes: SRAM clock-to-output may grow by %.1f ps before setup fails at SS" \
    [expr {[lindex [dict get $worst SRAM-launched] 0] / 1.10}]]
}
puts "path classes: written to $report_file"
