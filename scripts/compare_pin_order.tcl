# tclsh scripts/compare_pin_order.tcl REFERENCE_PINS PINS
# exit 1 when an edge holds other ports or another order, 2 when a file can't be read
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh compare_pin_order.tcl REFERENCE_PINS PINS"
  exit 2
}

proc stop {message} {
  puts "pin order: FAIL input: $message"
  exit 2
}

# port names of each edge, in the file's order along the edge
proc read_order {file} {
  if {[catch {open $file r} channel]} {
    stop $channel
  }
  set columns {}
  set order [dict create]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {![llength $columns]} {
      set columns $fields
      set port_column [lsearch -exact $columns port]
      set edge_column [lsearch -exact $columns edge]
      if {$port_column < 0 || $edge_column < 0} {
        close $channel
        stop "$file: header line $number has no port and edge columns: $line"
      }
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      close $channel
      stop "$file: line $number has [llength $fields] fields, the header [llength $columns]: $line"
    }
    dict lappend order [lindex $fields $edge_column] [lindex $fields $port_column]
  }
  close $channel
  if {![dict size $order]} {
    stop "$file holds no pins"
  }
  return $order
}

lassign $argv reference_file file
set reference [read_order $reference_file]
set order [read_order $file]

set failed {}
set edges [dict keys $reference]
foreach edge [dict keys $order] {
  if {$edge ni $edges} {
    lappend edges $edge
  }
}
foreach edge $edges {
  set wanted [expr {[dict exists $reference $edge] ? [dict get $reference $edge] : {}}]
  set found [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
  if {$found eq $wanted} {
    puts "pin order: ok   $edge: [llength $found] pins in the reference's order"
    continue
  }
  lappend failed $edge
  if {[llength $found] != [llength $wanted]} {
    puts "pin order: FAIL $edge: [llength $found] pins, the reference [llength $wanted]"
    continue
  }
  set differing {}
  foreach port $found expected $wanted {
    if {$port ne $expected} {
      lappend differing [list $port $expected]
    }
  }
  set first [lsearch -exact -not [lmap port $found expected $wanted {string equal $port $expected}] 1]
  puts "pin order: FAIL $edge: [llength $differing] of [llength $found] places differ, the first (place [expr {$first + 1}])\
    holds [lindex $differing 0 0] where the reference has [lindex $differing 0 1]"
}

if {[llength $failed]} {
  puts "pin order: FAILED ([join $failed {, }])"
  exit 1
}
puts "pin order: PASS, [llength $edges] edges in the reference's order"
