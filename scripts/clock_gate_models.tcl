# clock gate models from Liberty
# Liberty gives an integrated clock gate only as a state table, which the
# models taken from the function attributes leave out.
set count 0
foreach path $argv {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set text [read $channel]
  close $channel

  set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} "\n$text"]
  set bounds {}
  foreach {whole name} $starts {
    lappend bounds [list [lindex $whole 0] [string range "\n$text" {*}$name]]
  }
  for {set index 0} {$index < [llength $bounds]} {incr index} {
    lassign [lindex $bounds $index] first cell
    set last [expr {$index + 1 < [llength $bounds] ? [lindex $bounds $index+1 0] - 1 : [string length $text]}]
    set body [string range "\n$text" $first $last]
    if {![regexp {clock_gating_integrated_cell\s*:\s*"?latch_posedge(_precontrol)?"?\s*;} $body]} {
      continue
    }

    # pins by their clock gate role
    set role [dict create]
    set pins [regexp -all -inline -indices {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body]
    set pin_starts {}
    foreach {whole name} $pins {
      lappend pin_starts [list [lindex $whole 0] [string range $body {*}$name]]
    }
    for {set pin_index 0} {$pin_index < [llength $pin_starts]} {incr pin_index} {
      lassign [lindex $pin_starts $pin_index] pin_first pin
      set pin_last [expr {$pin_index + 1 < [llength $pin_starts] ? [lindex $pin_starts $pin_index+1 0] - 1 : [string length $body]}]
      set pin_body [string range $body $pin_first $pin_last]
      foreach kind {clock enable test out} {
        if {[regexp "clock_gate_${kind}_pin\\s*:\\s*true" $pin_body]} {
          dict set role $kind $pin
        }
      }
    }
    foreach kind {clock enable out} {
      if {![dict exists $role $kind]} {
        puts stderr "clock gate models: $cell in $path has no $kind pin"
        exit 1
      }
    }
    set clock [dict get $role clock]
    set enable [dict get $role enable]
    set output [dict get $role out]
    set inputs [list $clock $enable]
    set open_term $enable
    if {[dict exists $role test]} {
      lappend inputs [dict get $role test]
      set open_term "$enable | [dict get $role test]"
    }

    # latch open while the clock is low, output the clock and the latch
    puts "module $cell ([join [concat $inputs [list $output]] {, }]);"
    puts "  input [join $inputs {, }];"
    puts "  output $output;"
    puts "  reg enable_latched;"
    puts "  always @([join $inputs { or }])"
    puts "    if (!$clock)"
    puts "      enable_latched <= $open_term;"
    puts "  assign $output = $clock & enable_latched;"
    puts "endmodule"
    puts ""
    incr count
  }
}
if {$count == 0} {
  puts stderr "clock gate models: no integrated clock gate in $argv"
  exit 1
}
