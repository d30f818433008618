source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]

# The global route database keeps the router's own capacity and usage of
# every gcell, so the map shows the routing that was run without a new route.
read_db $::env(CONGESTION_DB)
write_def $::env(CONGESTION_DEF)

# gcells of the signal layers for runs/fmb_congestion.png
set grid [[ord::get_db_block] getGCellGrid]
set tech [ord::get_db_tech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
lassign [split $route_signal_layers -] bottom top
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
set data [open $::env(CONGESTION_DATA) w]
for {set level $low} {$level <= $high} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set over 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      puts $data "[$layer getName] $x $y $capacity $usage"
      if {$usage > $capacity} {
        incr over
      }
    }
  }
  puts "congestion: [$layer getName] $over of [expr {$columns * $rows}] gcells over capacity"
}
close $data
