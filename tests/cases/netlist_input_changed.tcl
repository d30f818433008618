# copy of a routed netlist with the A input of its first logic cell on the
# net of the next such cell's A input
lassign $argv source target
set pin_line {^(\s*\S+_ASAP7_75t_(?:R|L|SL) (\S+) \(\.A\()([^()]+)(\),?)$}

set input [open $source]
set lines [split [read $input] "\n"]
close $input

set changed ""
set new_net ""
set index 0
foreach line $lines {
  if {[regexp $pin_line $line -> head name net tail]} {
    if {$changed eq ""} {
      set changed $name
      set changed_index $index
      set old_net $net
      set changed_head $head
      set changed_tail $tail
    } elseif {$net ne $old_net} {
      set new_net $net
      lset lines $changed_index "$changed_head$new_net$changed_tail"
      break
    }
  }
  incr index
}
if {$new_net eq ""} {
  puts stderr "netlist input changed: no two logic cells with A inputs on different nets in $source"
  exit 1
}

set output [open $target w]
puts -nonewline $output [join $lines "\n"]
close $output
puts "netlist input changed: $changed.A from $old_net to $new_net"
