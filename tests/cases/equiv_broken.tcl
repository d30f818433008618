# the first two-input AND of the netlist turned into an OR of the same drive
lassign $argv netlist broken

set file [open $netlist r]
set text [read $file]
close $file

set pattern {\n (AND2)(x[0-9]+_ASAP7_75t_(?:R|L|SL)) (\S+) \(}
if {![regexp -indices $pattern $text -> cell drive instance]} {
  error "equiv case: no AND2 cell in $netlist"
}
set name [string range $text {*}$instance]
set suffix [string range $text {*}$drive]
set text [string replace $text {*}$cell OR2]
puts "equiv case: $name changed from AND2$suffix to OR2$suffix"

set file [open $broken w]
puts -nonewline $file $text
close $file
