lassign $argv case_name views_dir broken_dir
set design fmb

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc write_text {file text} {
  file delete $file
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# views linked, the spoiled one copied
file mkdir $broken_dir
foreach file [glob -directory $views_dir -type f *] {
  set target [file join $broken_dir [file tail $file]]
  file delete $target
  file link -symbolic $target [file normalize $file]
}
set lef [file join $broken_dir $design.lef]
set lef_text [read_text $lef]

switch $case_name {
  notch {
    # an M4 obstruction inside the core's square
    set at [string first "  OBS\n" $lef_text]
    set at [string first "LAYER M4 ;\n" $lef_text $at]
    if {$at < 0} {
      error "no M4 obstruction to extend"
    }
    set at [expr {$at + [string length "LAYER M4 ;\n"]}]
    write_text $lef "[string range $lef_text 0 $at-1]     RECT  10 10 20 20 ;\n[string range $lef_text $at end]"
  }
  lef_size {
    # the abstract shortened by 10 um
    if {![regsub {SIZE (\S+) BY (\S+) ;} $lef_text {SIZE \1 BY 202.76 ;} lef_text]} {
      error "no SIZE in the LEF"
    }
    write_text $lef $lef_text
  }
  unparsed {
    # a statement that no LEF version has
    if {![regsub {(\n  SIZE [^\n]*\n)} $lef_text "\\1  OUTLINE NOTCH ;\n" lef_text]} {
      error "no SIZE in the LEF"
    }
    write_text $lef $lef_text
  }
  missing_port {
    # the typical model without the north link's transmit valid
    set model [file join $broken_dir ${design}_TT.lib]
    set lines [split [read_text $model] \n]
    set start [lsearch -regexp $lines {^\s*pin\s*\(\s*"?link_n_tx_valid"?\s*\)\s*\{}]
    if {$start < 0} {
      error "no pin link_n_tx_valid in the model"
    }
    set depth 0
    for {set end $start} {$end < [llength $lines]} {incr end} {
      set line [lindex $lines $end]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        break
      }
    }
    write_text $model [join [lreplace $lines $start $end] \n]
  }
  missing_setup {
    # the fast model with its setup checks turned into non-sequential ones
    set model [file join $broken_dir ${design}_FF.lib]
    set text [read_text $model]
    if {![regsub -all {timing_type : setup_rising;} $text {timing_type : non_seq_setup_rising;} text]} {
      error "no setup arcs in the model"
    }
    write_text $model $text
  }
  wrong_corner {
    # the slow model relabelled as the fast one
    set fast [read_text [file join $views_dir ${design}_FF.lib]]
    set text [read_text [file join $views_dir ${design}_SS.lib]]
    foreach name {nom_temperature nom_voltage} {
      regexp "$name : (\[^;\]*);" $fast -> value
      regsub "$name : \[^;\]*;" $text "$name : $value;" text
    }
    regsub "library \\(${design}_SS\\)" $text "library (${design}_FF)" text
    write_text [file join $broken_dir ${design}_FF.lib] $text
  }
  missing_file {
    file delete [file join $broken_dir ${design}_TT.lib]
  }
  default {
    error "unknown case $case_name"
  }
}
puts "views case $case_name written to $broken_dir"
