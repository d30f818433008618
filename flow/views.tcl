source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir route_settings.tcl]
set views_dir $::env(VIEWS_DIR)
set work_dir [file join $views_dir work]
set views_tag [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
file mkdir $work_dir
set ::clock_tree_built 1
read_db [file join $final_dir $design.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline $block] side notch
set side_dbu [expr {round($side * $dbu)}]
set notch_dbu [expr {round($notch * $dbu)}]
set rc_rules [file join $platform_dir rcx_patterns.rules]

# timing views, one corner a session
# With several corners loaded, the model can give the fast view the slow
# clock-to-output, so each corner runs alone. The driving cells of the
# constraints are left out, because the model would count them into every
# arc, and the tile times the block with its own drivers.
if {$views_tag ne ""} {
  set views_corner [lindex $corner_tags [expr {[lsearch -exact $corner_tags $views_tag] - 1}]]
  if {$views_corner ni [dict keys $corner_tags]} {
    error "views: unknown corner $views_tag"
  }
  set stripped_dir [file join $work_dir constraints_$views_tag]
  file mkdir $stripped_dir
  set dropped 0
  foreach source_file [glob [file join $flow_dir .. constraints *.sdc]] {
    set input [open $source_file]
    set output [open [file join $stripped_dir [file tail $source_file]] w]
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      puts $output $line
    }
    close $input
    close $output
  }
  puts "views: $dropped set_driving_cell lines left out of the constraints"
  set func_sdc [file join $stripped_dir fmb_func.sdc]
  set flow_corners [list $views_corner]
  set flow_modes {func}
  source [file join $flow_dir corners.tcl]

  # parasitics of the routed layout
  # The platform has one set of extraction rules, so every corner gets the
  # same wires. The model is timed on the SPEF that is handed off.
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  set spef [file join $views_dir ${design}_$views_tag.spef]
  write_spef $spef
  read_spef $spef
  read_constraints

  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1
  set model [file join $views_dir ${design}_$views_tag.lib]
  write_timing_model -scene func_$views_corner -library_name ${design}_$views_tag -cell_name $design $model

  # nominal conditions of the corner
  # The model came out with the 0.7 V and 25 C of the typical-only SRAM
  # view, the last library read, at every corner, so the values of the
  # corner's standard cells are written over them.
  set cell_library [lindex $corner_libraries($views_corner) 0]
  set channel [open $cell_library rb]
  if {[string match *.gz $cell_library]} {
    zlib push gunzip $channel
  }
  set header [read $channel 20000]
  close $channel
  foreach name {nom_process nom_temperature nom_voltage} {
    if {![regexp [format {%s\s*:\s*([^;\s]+)\s*;} $name] $header -> nominal($name)]} {
      error "views: no $name in the corner's cell library"
    }
  }
  set channel [open $model]
  set text [read $channel]
  close $channel
  foreach name {nom_process nom_temperature nom_voltage} {
    if {![regsub [format {%s : [^;]*;} $name] $text "$name : $nominal($name);" text]} {
      error "views: no $name in the model"
    }
  }
  regsub {voltage_map\("VDD", [^)]*\)} $text "voltage_map(\"VDD\", $nominal(nom_voltage))" text
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $model at $nominal(nom_voltage) V, $nominal(nom_temperature) C"
  exit
}

# netlist without physical-only cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file join $views_dir $design.v]

# pin order along each edge
# The edges follow the outline counterclockwise from the south edge of the
# right arm and end with the two notch edges.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] == 0} {
        set edge south
        set position $x
      } elseif {[$box xMax] == $side_dbu} {
        set edge east
        set position $y
      } elseif {[$box yMax] == $side_dbu} {
        set edge north
        set position [expr {-$x}]
      } elseif {[$box xMin] == 0} {
        set edge west
        set position [expr {-$y}]
      } elseif {$y >= $notch_dbu} {
        set edge notch_north
        set position $x
      } else {
        set edge notch_east
        set position [expr {-$y}]
      }
      lappend pins [list [lsearch {south east north west notch_north notch_east} $edge] $position \
        [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
}
set pin_file [open [file join $views_dir ${design}_pins.csv] w]
puts $pin_file "port,direction,edge,layer,x_um,y_um"
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  puts $pin_file [join [lrange $pin 2 end] ,]
}
close $pin_file

# constraints of each mode
# The port budgets refer to a register clock pin chosen from the clock
# arrivals, so the constraints are read again once the extracted wires of
# both sign-off corners are loaded.
source [file join $flow_dir corners.tcl]
extract_parasitics -for_timing -ext_model_file $rc_rules
read_constraints
foreach mode $flow_modes {
  write_sdc -mode $mode [file join $views_dir ${design}_$mode.sdc]
}

# abstract
# The abstract writer blocks every layer outside the die polygon, and the
# notch obstructions keep this block's router out of the core's square.
# Both would fill the notch, which the tile needs free, so the session takes
# the obstructions out and sets the die to its bounding box before the
# abstract is written, last in the session. The database is not saved.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= $notch_dbu && [$box yMax] <= $notch_dbu} {
    odb::dbObstruction_destroy $obstruction
  }
}
$block setDieArea [odb::Rect 0 0 $side_dbu $side_dbu]
write_abstract_lef [file join $views_dir $design.lef]

