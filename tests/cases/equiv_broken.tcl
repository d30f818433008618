# the first two-input AND that drives a flop's data input directly, turned
# into an OR of the same drive
# A gate further from the registers can change only a reset or an enable
# path, and the proof may then end without an answer instead of a mismatch.
lassign $argv netlist broken

set file [open $netlist r]
set text [read $file]
close $file

set data_nets [dict create]
foreach {match net} [regexp -all -inline {\.D\(([^)\s]+)\)} $text] {
  dict set data_nets $net 1
}

set pattern {\n (AND2)(x[0-9]+_ASAP7_75t_(?:R|L|SL)) (\S+) \(([^;]*);}
set start 0
set found 0
while {[regexp -start $start -indices $pattern $text -> cell drive instance pins]} {
  set start [lindex $pins 1]
  if {[regexp {\.Y\(([^)\s]+)\)} [string range $text {*}$pins] -> output] && [dict exists $data_nets $output]} {
    set found 1
    break
  }
}
if {!$found} {
  error "equiv case: no AND2 cell drives a data input in $netlist"
}
set name [string range $text {*}$instance]
set suffix [string range $text {*}$drive]
set text [string replace $text {*}$cell OR2]
puts "equiv case: $name changed from AND2$suffix to OR2$suffix, driving $output"

set file [open $broken w]
puts -nonewline $file $text
close $file
