lassign $argv views_dir def_file platform_dir
set design fmb
set corners {SS TT FF}
set modes {func shift}
set clock clk_core

set failures {}
proc fail {item message} {
  global failures
  if {$item ni $failures} {
    lappend failures $item
  }
  puts "views check: FAIL $item: $message"
}
proc pass {item message} {
  puts "views check: ok   $item: $message"
}

# inputs
set files [list $def_file [file join $views_dir $design.gds] [file join $views_dir $design.lef] \
  [file join $views_dir $design.v] [file join $views_dir ${design}_pins.csv]]
foreach corner $corners {
  lappend files [file join $views_dir ${design}_$corner.lib] [file join $views_dir ${design}_$corner.spef]
}
foreach mode $modes {
  lappend files [file join $views_dir ${design}_$mode.sdc]
}
set missing {}
foreach file $files {
  if {$argc != 3 || ![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail input "missing or empty: $missing"
  puts "views check: FAILED (input)"
  exit 1
}

# die and ports of the routed layout
set dbu 0
set points {}
set ports [dict create]
set declared -1
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA (.*);} $line -> coordinates]} {
    foreach {x y} [regsub -all {[()]} $coordinates " "] {
      lappend points [list $x $y]
    }
    continue
  }
  if {[regexp {^PINS (\d+) ;} $line -> declared]} {
    continue
  }
  if {$declared >= 0 && [regexp {^\s*- (\S+) \+ NET .*\+ USE (\w+)} $line -> name use]} {
    dict set ports $name $use
  }
  if {[string match "END PINS*" $line]} {
    break
  }
}
close $channel
if {!$dbu || ![llength $points] || $declared != [dict size $ports]} {
  fail input "$def_file: units $dbu, [llength $points] outline points, [dict size $ports] of $declared ports read"
}
set points [lsort $points]
set side [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
set notch $side
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $side} {
    set notch [expr {min($notch, $x)}]
  }
}
set expected [lsort [list [list 0 $notch] [list 0 $side] [list $notch 0] [list $notch $notch] \
  [list $side 0] [list $side $side]]]
if {$points ne $expected} {
  fail input "outline is not a square with its southwest corner notched: $points"
}
set signal_ports [lsort [dict keys [dict filter $ports value SIGNAL]]]

# LEF abstract
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
set lef_file [file join $views_dir $design.lef]
set macro ""
set size {}
set owner ""
set layer ""
set lef_pins [dict create]
set obstruction_shapes 0
set inside {}
set unparsed {}
set number 0
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set keyword [lindex $words 0]
  switch -glob -- $keyword {
    VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - FOREIGN - CLASS - SYMMETRY - SITE -
    PROPERTY - ANTENNA* - SHAPE - PORT {
    }
    MACRO {
      set macro [lindex $words 1]
    }
    ORIGIN {
      if {[lrange $words 1 2] ne {0 0}} {
        lappend unparsed "$number: origin [lrange $words 1 2]"
      }
    }
    SIZE {
      if {[regexp {^SIZE (\S+) BY (\S+) ;$} [join $words] -> width height]} {
        set size [list [to_dbu $width] [to_dbu $height]]
      } else {
        lappend unparsed "$number: $line"
      }
    }
    PIN {
      set owner "pin [lindex $words 1]"
      dict set lef_pins [lindex $words 1] [dict create direction "" use "" shapes 0]
    }
    DIRECTION - USE {
      if {[string match "pin *" $owner]} {
        dict set lef_pins [lindex $owner 1] [string tolower $keyword] [lindex $words 1]
      } else {
        lappend unparsed "$number: $line"
      }
    }
    OBS {
      set owner obstruction
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT - POLYGON {
      set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}]
      set numbers [lrange $numbers [expr {[lindex $words 1] eq "MASK" ? 1 : 0}] end]
      if {$owner eq "" || [llength $numbers] < 4 || [llength $numbers] % 2} {
        lappend unparsed "$number: $line"
        continue
      }
      set xs [lmap {x y} $numbers {to_dbu $x}]
      set ys [lmap {x y} $numbers {to_dbu $y}]
      if {[tcl::mathfunc::min {*}$xs] < $notch && [tcl::mathfunc::min {*}$ys] < $notch} {
        lappend inside "$owner $layer [lrange $words 1 end-1]"
      }
      if {$owner eq "obstruction"} {
        incr obstruction_shapes
      } else {
        dict with lef_pins [lindex $owner 1] {
          incr shapes
        }
      }
    }
    END {
      if {[llength $words] == 1 || [lindex $words 1] eq [lindex $owner 1]} {
        set layer ""
      }
      if {[llength $words] == 1 && $owner eq "obstruction" || [lindex $words 1] eq [lindex $owner 1]} {
        set owner ""
      }
    }
    default {
      lappend unparsed "$number: $line"
    }
  }
}
close $channel
if {[llength $unparsed] || $macro ne $design} {
  fail input "$lef_file: macro '$macro', [llength $unparsed] unparsed lines {[lrange $unparsed 0 2]}"
}
proc microns {values} {
  global dbu
  return [join [lmap value $values {format %.3f [expr {double($value) / $dbu}]}] " x "]
}
if {$size ne [list $side $side]} {
  fail size "LEF size [microns $size] um differs from the die's bounding box [microns [list $side $side]] um"
} else {
  pass size "[microns $size] um, the die's bounding box"
}
if {[llength $inside]} {
  fail notch "[llength $inside] LEF shapes in the notch {[lrange $inside 0 2]}"
} else {
  pass notch [format "no pin or obstruction shape in the %.2f um notch, %d obstruction shapes elsewhere" \
    [expr {double($notch) / $dbu}] $obstruction_shapes]
}

# Liberty models
# Statements are taken one by one after joining continued lines; a line
# that is no group, attribute, end of group or comment stops the check.
proc read_liberty {file} {
  set model [dict create name "" cell "" pins {} unparsed {}]
  set stack {}
  set statement ""
  set comment 0
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    if {$comment} {
      if {[set end [string first "*/" $line]] < 0} {
        continue
      }
      set line [string range $line [expr {$end + 2}] end]
      set comment 0
    }
    regsub -all {/\*.*?\*/} $line "" line
    if {[set start [string first "/*" $line]] >= 0} {
      set line [string range $line 0 [expr {$start - 1}]]
      set comment 1
    }
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    set line [string trim $statement]
    set statement ""
    set group [lindex $stack end]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> type argument]} {
      set argument [string trim $argument " \""]
      set entry [list $type $argument]
      switch $type {
        library {
          dict set model name $argument
        }
        cell {
          dict set model cell $argument
        }
        bus {
          dict set model bus $argument ""
        }
        pin {
          if {[lindex $stack end 0] eq "bus"} {
            dict set model pins $argument [dict create direction [dict get $model bus [lindex $stack end 1]] arcs {}]
          } elseif {[lindex $stack end 0] eq "cell"} {
            dict set model pins $argument [dict create direction "" arcs {}]
          }
        }
        timing {
          set pin [lindex $stack end 1]
          set arcs [dict get $model pins $pin arcs]
          lappend arcs [dict create related "" type "" delay {}]
          dict set model pins $pin arcs $arcs
        }
      }
      lappend stack $entry
    } elseif {[regexp {^\}\s*;?$} $line]} {
      if {![llength $stack]} {
        dict lappend model unparsed "$number: unmatched brace"
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> attribute value]} {
      set value [string trim $value "\""]
      lassign $group type name
      if {$type eq "library" && $attribute in {nom_voltage nom_temperature}} {
        dict set model $attribute $value
      } elseif {$attribute eq "direction" && $type eq "pin"} {
        dict set model pins $name direction $value
      } elseif {$attribute eq "direction" && $type eq "bus"} {
        dict set model bus $name $value
      } elseif {$attribute in {related_pin timing_type} && $type eq "timing"} {
        set pin [lindex $stack end-1 1]
        set arcs [dict get $model pins $pin arcs]
        lset arcs end [dict replace [lindex $arcs end] \
          [expr {$attribute eq "related_pin" ? "related" : "type"}] $value]
        dict set model pins $pin arcs $arcs
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> attribute value]} {
      # first entry of a delay table: least slew and load
      if {$attribute eq "values" && [lindex $group 0] in {cell_rise cell_fall}} {
        set pin [lindex $stack end-2 1]
        set arcs [dict get $model pins $pin arcs]
        regexp {^\s*"?\s*(-?[0-9.eE+-]+)} $value -> first
        set arc [lindex $arcs end]
        dict lappend arc delay $first
        lset arcs end $arc
        dict set model pins $pin arcs $arcs
      }
    } else {
      dict lappend model unparsed "$number: $line"
    }
  }
  close $channel
  if {[llength $stack]} {
    dict lappend model unparsed "end of file inside [lindex $stack end]"
  }
  return $model
}

# nominal conditions of each corner from the platform's standard cells
proc corner_conditions {platform_dir corner} {
  set candidates [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_AO_RVT_${corner}_nldm_*.lib*]]
  if {[llength $candidates] != 1} {
    return {}
  }
  set file [lindex $candidates 0]
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set header [read $channel 20000]
  close $channel
  set conditions {}
  foreach name {nom_voltage nom_temperature} {
    if {[regexp [format {%s\s*:\s*([^;\s]+)\s*;} $name] $header -> value]} {
      dict set conditions $name $value
    }
  }
  return $conditions
}

set clock_to_output {}
foreach corner $corners {
  set file [file join $views_dir ${design}_$corner.lib]
  set model [read_liberty $file]
  if {[llength [dict get $model unparsed]] || [dict get $model cell] ne $design} {
    fail input "$file: cell '[dict get $model cell]', [llength [dict get $model unparsed]] unparsed statements\
      {[lrange [dict get $model unparsed] 0 2]}"
  }

  # ports
  set pins [dict get $model pins]
  set absent {}
  foreach port $signal_ports {
    if {![dict exists $pins $port]} {
      lappend absent $port
    }
  }
  set extra {}
  foreach pin [dict keys $pins] {
    if {![dict exists $ports $pin]} {
      lappend extra $pin
    }
  }
  if {[llength $absent] || [llength $extra]} {
    fail ports "$corner Liberty lacks [llength $absent] ports {[lrange $absent 0 4]}\
      and has [llength $extra] pins that are no port {[lrange $extra 0 4]}"
  } else {
    pass ports "$corner Liberty has a pin for each of the [llength $signal_ports] signal ports"
  }

  # arcs against the core clock
  set setup_inputs 0
  set timed_outputs 0
  set worst ""
  dict for {pin data} $pins {
    set setup 0
    set output 0
    foreach arc [dict get $data arcs] {
      if {[dict get $arc related] ne $clock} {
        continue
      }
      if {[dict get $data direction] eq "input" && [dict get $arc type] eq "setup_rising"} {
        set setup 1
      }
      if {[dict get $data direction] eq "output" && [dict get $arc type] eq "rising_edge"} {
        set output 1
        foreach delay [dict get $arc delay] {
          if {$worst eq "" || $delay > $worst} {
            set worst $delay
          }
        }
      }
    }
    incr setup_inputs $setup
    incr timed_outputs $output
  }
  if {!$setup_inputs || !$timed_outputs || $worst eq ""} {
    fail arcs "$corner Liberty has setup arcs on $setup_inputs inputs and clock-to-output arcs\
      on $timed_outputs outputs against $clock"
  } else {
    pass arcs "$corner Liberty has setup arcs on $setup_inputs inputs and clock-to-output arcs\
      on $timed_outputs outputs against $clock, the slowest $worst ps at least load"
  }
  lappend clock_to_output $worst

  # corner
  set conditions [corner_conditions $platform_dir $corner]
  set claimed [list [dict get $model name]]
  set wanted [list ${design}_$corner]
  foreach name {nom_voltage nom_temperature} {
    lappend claimed [expr {[dict exists $model $name] ? [dict get $model $name] : "none"}]
    lappend wanted [expr {[dict exists $conditions $name] ? [dict get $conditions $name] : "unknown"}]
  }
  set same [expr {[lindex $claimed 0] eq [lindex $wanted 0]}]
  foreach have [lrange $claimed 1 end] want [lrange $wanted 1 end] {
    if {![string is double -strict $have] || ![string is double -strict $want] || $have != $want} {
      set same 0
    }
  }
  if {!$same} {
    fail corner "$corner Liberty claims library, volts and degrees {$claimed}, the corner's cells {$wanted}"
  } else {
    pass corner "$corner Liberty is library [lindex $claimed 0] at [lindex $claimed 1] V and [lindex $claimed 2] C"
  }
}

# A view written with another corner's delays shows up as clock-to-output
# times out of order.
if {"" in $clock_to_output || !([lindex $clock_to_output 0] > [lindex $clock_to_output 1] \
    && [lindex $clock_to_output 1] > [lindex $clock_to_output 2])} {
  fail corner "slowest clock-to-output at $corners is {$clock_to_output} ps, not falling from slow to fast"
} else {
  pass corner "slowest clock-to-output falls from $corners: {$clock_to_output} ps"
}

# LEF pins and pin order
set absent {}
foreach port [dict keys $ports] {
  if {![dict exists $lef_pins $port] || [dict get $lef_pins $port shapes] == 0} {
    lappend absent $port
  } elseif {[dict get $ports $port] ne [dict get $lef_pins $port use]} {
    lappend absent "$port (use [dict get $lef_pins $port use])"
  }
}
set extra {}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $ports $pin]} {
    lappend extra $pin
  }
}
set listed {}
set channel [open [file join $views_dir ${design}_pins.csv]]
set header 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {!$header} {
    set header 1
    continue
  }
  lappend listed [lindex [split $line ,] 0]
}
close $channel
if {[llength $absent] || [llength $extra] || [lsort $listed] ne $signal_ports} {
  fail ports "LEF lacks [llength $absent] ports {[lrange $absent 0 4]} and has [llength $extra] others\
    {[lrange $extra 0 4]}, and the pin order lists [llength $listed] of [llength $signal_ports] signal ports"
} else {
  pass ports "LEF has a pin with shapes for each of the [dict size $ports] ports, and the pin order lists every signal port"
}

# parasitics and constraints
foreach corner $corners {
  set channel [open [file join $views_dir ${design}_$corner.spef]]
  set header [read $channel 4000]
  close $channel
  if {![string match "*SPEF*" [lindex [split $header \n] 0]] || ![regexp "\\*DESIGN \"$design\"" $header]} {
    fail input "${design}_$corner.spef has no SPEF header for $design"
  }
}
foreach mode $modes {
  set channel [open [file join $views_dir ${design}_$mode.sdc]]
  set text [read $channel]
  close $channel
  foreach port {clk_core clk_reg} {
    if {![regexp "create_clock \[^\\n\]*\\\{$port\\\}" $text]} {
      fail input "${design}_$mode.sdc creates no clock on $port"
    }
  }
}

if {[llength $failures]} {
  puts "views check: FAILED ([join $failures {, }])"
  exit 1
}
puts "views check: passed"
