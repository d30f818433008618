# tclsh scripts/vt_share.tcl NETLIST MAX_PERCENT
# exit 1 when the SLVT share of the standard cells exceeds MAX_PERCENT, 2 when nothing can be counted
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh vt_share.tcl NETLIST MAX_PERCENT"
  exit 2
}
lassign $argv netlist limit

if {[catch {open $netlist r} channel]} {
  puts stderr "vt_share: $channel"
  exit 2
}

# instances: a cell name, an instance name and an opening parenthesis
array set count {L 0 R 0 SL 0 SRAM 0}
set macros 0
set unknown {}
set keywords {module endmodule input output inout wire assign reg supply0 supply1}
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell instance]} {
    continue
  }
  if {$cell in $keywords} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> vt]} {
    incr count($vt)
  } elseif {[string match fakeram* $cell]} {
    incr macros
  } else {
    lappend unknown $cell
  }
}
close $channel

set cells [expr {$count(L) + $count(R) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
  puts stderr "vt_share: no standard cells found in $netlist"
  exit 2
}
if {[llength $unknown]} {
  puts stderr "vt_share: cells of no known library: [lsort -unique $unknown]"
  exit 2
}

puts [format "%-6s %8s %7s" vt cells share]
foreach vt {L R SL SRAM} name {LVT RVT SLVT SRAM} {
  puts [format "%-6s %8d %6.2f%%" $name $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
puts [format "%-6s %8d" total $cells]
puts [format "%-6s %8d" macros $macros]

set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.2f%% exceeds %s%%" $share $limit]
  exit 1
}
puts [format "PASS: SLVT share %.2f%% within %s%%" $share $limit]
