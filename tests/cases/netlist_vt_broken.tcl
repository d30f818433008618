# tclsh netlist_vt_broken.tcl CASE NETLIST BROKEN_NETLIST
# slvt: every RVT cell becomes its SLVT twin. cut: the netlist ends after its port list.
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh netlist_vt_broken.tcl slvt|cut NETLIST BROKEN_NETLIST"
  exit 2
}
lassign $argv case_name netlist broken

set channel [open $netlist r]
set text [read $channel]
close $channel

switch -- $case_name {
  slvt {
    set count [regsub -all {_ASAP7_75t_R\y} $text {_ASAP7_75t_SL} text]
    if {$count == 0} {
      puts stderr "netlist_vt_broken: no RVT cell in $netlist"
      exit 2
    }
  }
  cut {
    set end [string first ";" $text [string first "module " $text]]
    if {$end < 0} {
      puts stderr "netlist_vt_broken: no module header in $netlist"
      exit 2
    }
    set text "[string range $text 0 $end]\nendmodule\n"
  }
  default {
    puts stderr "netlist_vt_broken: unknown case $case_name"
    exit 2
  }
}

set channel [open $broken w]
puts -nonewline $channel $text
close $channel
