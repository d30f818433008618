# the placed layout with its die outline a tenth larger on each side
lassign $argv source_def broken_def
set input [open $source_def]
set output [open $broken_def w]
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> coordinates]} {
    set points {}
    foreach {x y} [regsub -all {[()]} $coordinates " "] {
      lappend points "( [expr {$x * 11 / 10}] [expr {$y * 11 / 10}] )"
    }
    set line "DIEAREA [join $points { }] ;"
  }
  puts $output $line
}
close $input
close $output
