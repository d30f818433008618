# tclsh scripts/compare_abstract.tcl REFERENCE_LEF LEF
# exit 1 when the macro's header or any pin differs, 2 when a file can't be read or holds no pins
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh compare_abstract.tcl REFERENCE_LEF LEF"
  exit 2
}

# header lines and pin blocks of the one macro, obstructions left out
proc read_abstract {file} {
  if {[catch {open $file r} channel]} {
    puts "abstract compare: FAIL input: $channel"
    exit 2
  }
  set header {}
  set pins [dict create]
  set section none
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    switch -regexp -matchvar match -- $text {
      {^MACRO (\S+)} {
        set section header
        lappend header $text
      }
      {^PIN (\S+)} {
        set section pin
        set pin [lindex $match 1]
        dict set pins $pin {}
      }
      {^END (\S+)$} {
        if {$section eq "pin" && [lindex $match 1] eq $pin} {
          set section header
        } elseif {$section eq "pin"} {
          dict lappend pins $pin $text
        }
      }
      {^OBS} {
        set section obstruction
      }
      default {
        if {$section eq "header" && $text ne ""} {
          lappend header $text
        } elseif {$section eq "pin"} {
          dict lappend pins $pin $text
        } elseif {$section eq "obstruction" && $text eq "END"} {
          set section header
        }
      }
    }
  }
  close $channel
  if {[dict size $pins] == 0 || ![llength [lsearch -all -inline $header SIZE*]]} {
    puts "abstract compare: FAIL input: no macro size or no pins in $file"
    exit 2
  }
  return [list $header $pins]
}

lassign $argv reference_file file
lassign [read_abstract $reference_file] reference_header reference_pins
lassign [read_abstract $file] header pins

set failures 0
if {$header ne $reference_header} {
  puts "abstract compare: FAIL header: [join $header {; }] against [join $reference_header {; }]"
  incr failures
}
foreach pin [lsort [dict keys $reference_pins]] {
  if {![dict exists $pins $pin]} {
    puts "abstract compare: FAIL pin $pin: missing"
    incr failures
  } elseif {[dict get $pins $pin] ne [dict get $reference_pins $pin]} {
    puts "abstract compare: FAIL pin $pin: shapes or direction differ"
    incr failures
  }
}
foreach pin [lsort [dict keys $pins]] {
  if {![dict exists $reference_pins $pin]} {
    puts "abstract compare: FAIL pin $pin: not in the reference"
    incr failures
  }
}
if {$failures} {
  puts "abstract compare: FAIL ($failures differences)"
  exit 1
}
puts "abstract compare: PASS, size and [dict size $pins] pins equal"
