package require json

# load latency to the farthest bank
set figure bench_load_latency_cycles
set log_figure load_latency_cycles
lassign $argv limits_path source_path
proc fail {message} {
  puts "load latency: FAIL $message"
  exit 1
}

# limit
if {$limits_path eq "" || ![file readable $limits_path]} {
  fail "no readable limits file '$limits_path'"
}
set channel [open $limits_path]
set limits [read $channel]
close $channel
set limit ""
foreach block [regexp -all -inline -indices {\[\[goal\]\]} $limits] {
  set text [string range $limits [expr {[lindex $block 1] + 1}] end]
  regexp {^(.*?)(\n\s*\[|$)} $text -> text
  if {[regexp "\\n\\s*figure\\s*=\\s*\"$figure\"" "\n$text"] && [regexp {\n\s*max\s*=\s*([0-9.]+)} "\n$text" -> limit]} {
    break
  }
}
if {$limit eq ""} {
  fail "$limits_path has no maximum for $figure"
}

# figure
if {$source_path eq "" || ![file readable $source_path]} {
  fail "no readable report or log '$source_path'"
}
set channel [open $source_path]
set text [read $channel]
close $channel
set value ""
if {[string match *.json $source_path]} {
  if {[catch {json::json2dict $text} report]} {
    fail "$source_path is no JSON report: $report"
  }
  if {[dict exists $report figures $figure]} {
    set value [dict get $report figures $figure]
  }
} else {
  # the figure counts only from a run that passed
  foreach line [split $text \n] {
    regexp "^FIGURE $log_figure (\\S+)\\s*$" $line -> value
  }
  set lines [lsearch -all -inline -not -exact [split [string trimright $text] \n] ""]
  if {$value ne "" && ![string match "BENCH PASS*" [lindex [lsearch -all -inline -regexp $lines {^BENCH }] end]]} {
    fail "$log_figure $value in $source_path, but the run did not end in BENCH PASS"
  }
}
if {$value eq ""} {
  fail "$source_path holds no $figure"
}
if {![string is double -strict $value]} {
  fail "$figure in $source_path is '$value', not a number"
}
if {$value > $limit} {
  fail "$value cycles in $source_path, limit $limit"
}
puts "load latency: ok $value cycles in $source_path, limit $limit"
