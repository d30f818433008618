# the pin order file with two ports of one edge swapped, each taking the
# other's place
lassign $argv source_pins edge broken_pins
set channel [open $source_pins]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set rows [lsearch -all -regexp $lines "^\[^,#\]+,\[^,\]*,$edge,"]
set first [lindex $rows 0]
set second ""
foreach row [lrange $rows 1 end] {
  if {[lindex [split [lindex $lines $row] ,] 0] ne [lindex [split [lindex $lines $first] ,] 0]} {
    set second $row
    break
  }
}
if {$second eq ""} {
  error "no two ports on the edge $edge of $source_pins"
}

# port and direction change rows, the places stay
set first_fields [split [lindex $lines $first] ,]
set second_fields [split [lindex $lines $second] ,]
lset lines $first [join [concat [lrange $second_fields 0 1] [lrange $first_fields 2 end]] ,]
lset lines $second [join [concat [lrange $first_fields 0 1] [lrange $second_fields 2 end]] ,]

set channel [open $broken_pins w]
puts $channel [join $lines \n]
close $channel
puts "pin order case: [lindex $first_fields 0] and [lindex $second_fields 0] swapped on the $edge edge"
