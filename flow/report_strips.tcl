source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]

read_db $::env(STRIPS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [outline $block] side notch

# strips between the bank fields and the notch, and the corner square
# Each strip is x1 y1 x2 y2 in um, its width the distance that the wires
# cross. The fields are two rows of upright banks.
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set field_width [expr {$banks_per_row / 2 * (2 * $bank_width + $bank_channel)}]
set field_height [expr {[snap_up [expr {$bank_height + $macro_stack_gap}] $macro_y_step] + $bank_height}]
lassign $upper_field_origin upper_x upper_y
lassign $right_field_origin right_x right_y
set right_top [expr {$right_y + $field_height}]
set strips [list \
  upper_band [list 0 $notch $notch $upper_y] [expr {$upper_y - $notch}] \
  right_strip [list $notch 0 $right_x $notch] [expr {$right_x - $notch}] \
  right_north [list $right_x $right_top $side $notch] [expr {$notch - $right_top}] \
  corner_square [list $notch $notch $side $side] [expr {$side - $notch}]]

# usage of the signal layers' gcells inside each strip
# M2 carries the cells' pin access and reads full in most rows, so the worst
# gcell and the counts start on the layer above it.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [split $route_signal_layers -] bottom top
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
puts [format "strips: %-13s %7s %9s %9s %9s %6s %6s" strip width_um usage_pct worst_pct over_90 over worst_layer]
foreach {name box width} $strips {
  lassign $box x1 y1 x2 y2
  set capacity 0
  set usage 0
  set worst 0.0
  set worst_layer -
  set hot 0
  set over 0
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set gx [expr {double([lindex $grid_x $column]) / $dbu}]
      if {$gx < $x1 || $gx >= $x2} {
        continue
      }
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set gy [expr {double([lindex $grid_y $row]) / $dbu}]
        if {$gy < $y1 || $gy >= $y2} {
          continue
        }
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage [$grid getUsage $layer $column $row]
        if {$cell_capacity <= 0} {
          continue
        }
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$level == $low} {
          continue
        }
        set ratio [expr {double($cell_usage) / $cell_capacity}]
        if {$ratio > $worst} {
          set worst $ratio
          set worst_layer [$layer getName]
        }
        if {$ratio >= 0.9} {
          incr hot
        }
        if {$cell_usage > $cell_capacity} {
          incr over
        }
      }
    }
  }
  if {$capacity == 0} {
    error "strips: no routing capacity in $name $box"
  }
  puts [format "strips: %-13s %7.2f %9.1f %9.1f %9d %6d %6s" $name $width \
    [expr {100.0 * $usage / $capacity}] [expr {100 * $worst}] $hot $over $worst_layer]
}
