set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline $block] side notch
set m $core_margin

proc instances_of {block cell} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}
proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# bank number from the instance name
# The number after "bank" (or else the first number) in the hierarchy name
# is the bank; without a clean 0..31 set the name order is used.
proc bank_number {name} {
  if {[regexp {bank[^0-9]*([0-9]+)} $name -> number]} {
    return $number
  }
  if {[regexp {([0-9]+)} $name -> number]} {
    return $number
  }
  return -1
}
set banks [instances_of $block $bank_cell]
set numbered {}
foreach inst $banks {
  lappend numbered [list [bank_number [$inst getName]] $inst]
}
set numbered [lsort -integer -index 0 $numbered]
set numbers {}
foreach entry $numbered {
  lappend numbers [lindex $entry 0]
}
set expected {}
for {set b 0} {$b < [llength $banks]} {incr b} {
  lappend expected $b
}
if {$numbers eq $expected} {
  set banks {}
  foreach entry $numbered {
    lappend banks [lindex $entry 1]
  }
} else {
  puts "macros: bank numbers not found in the names, placing banks in name order"
}
if {[llength $banks] != 2 * $banks_per_field} {
  error "macros: [llength $banks] instances of $bank_cell, expected [expr {2 * $banks_per_field}]"
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# bank fields
# A row is four pairs: the left bank mirrored and the right bank upright, so
# both face the pin channel between them, and neighbouring pairs abut back to back.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set field_width [expr {$banks_per_row / 2 * $pair_width}]
set bank_row_pitch [snap_up [expr {$bank_height + $macro_stack_gap}] $macro_y_step]
set field_height [expr {$bank_row_pitch + $bank_height}]
proc place_field {banks x0 y0} {
  global banks_per_row pair_width bank_width bank_row_pitch bank_channel
  foreach inst $banks {
    set slot [lsearch $banks $inst]
    set row [expr {$slot / $banks_per_row}]
    set column [expr {$slot % $banks_per_row}]
    set x [expr {$x0 + $column / 2 * $pair_width}]
    set orient MY
    if {$column % 2} {
      set x [expr {$x + $bank_width + $bank_channel}]
      set orient R0
    }
    place_at $inst $x [expr {$y0 + $row * $bank_row_pitch}] $orient
  }
}

# channel regions
# The registers and clock gates of the two bank slices whose macros face a
# channel are held in that channel beside their bank row, so the read
# registers sit at the macro outputs. The slice is the hierarchy two levels
# above the macro (slice, SRAM wrapper, macro).
proc slice_prefix {macro} {
  return "[join [lrange [split [$macro getName] .] 0 end-2] .]."
}
proc channel_region {left right} {
  global block
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set name "channel_[[$left getMaster] getName]_[$left_box xMax]_[$left_box yMin]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
  set group [odb::dbGroup_create $region $name]
  set prefixes [list [slice_prefix $left] [slice_prefix $right]]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  return $members
}
proc field_regions {banks} {
  set members 0
  foreach {left right} $banks {
    incr members [channel_region $left $right]
  }
  return $members
}

# banks 0 to 15 at the west tip of the upper arm, banks 16 to 31 at the south
# tip of the right arm
proc check_field {name origin} {
  global side notch m field_width field_height site_width macro_y_step
  lassign $origin x y
  if {abs($x / $site_width - round($x / $site_width)) > 1e-6 || abs($y / $macro_y_step - round($y / $macro_y_step)) > 1e-6} {
    error "macros: $name field origin $origin is off the site and row grid"
  }
  set arm_low [expr {$name eq "upper" ? $y : $x}]
  if {$x < $m || $y < $m || $x + $field_width > $side - $m || $y + $field_height > $side - $m
      || $arm_low < $notch + $m} {
    error "macros: $name field at $origin leaves its arm's core"
  }
}
check_field upper $upper_field_origin
check_field right $right_field_origin
place_field [lrange $banks 0 [expr {$banks_per_field - 1}]] {*}$upper_field_origin
set right_field_x [lindex $right_field_origin 0]
place_field [lrange $banks $banks_per_field end] {*}$right_field_origin

set grouped [field_regions $banks]
puts "macros: $grouped slice cells held in [expr {[llength $banks] / 2}] channel regions"

# descriptor macros in the northeast quadrant, against the north edge, pins toward the router
set descriptors [instances_of $block $descriptor_cell]
set y [expr {$side - $m}]
foreach inst $descriptors {
  set y [snap_down [expr {$y - double([[$inst getMaster] getHeight]) / $dbu}] $macro_y_step]
  place_at $inst $right_field_x $y MY
  set y [expr {$y - $macro_stack_gap}]
}

# task table beside the hub, northeast of the notch corner
foreach inst [instances_of $block $task_cell] {
  place_at $inst [snap [expr {$notch + [lindex $task_offset 0]}] $site_width] \
    [snap [expr {$notch + [lindex $task_offset 1]}] $macro_y_step] R0
}
