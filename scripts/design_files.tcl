package require json

# RTL files of the design, one a line, from the design description
set path [lindex $argv 0]
if {$path eq "" || ![file readable $path]} {
  puts stderr "design files: no readable design description '$path'"
  exit 2
}
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel
if {![dict exists $design files] || [llength [dict get $design files]] == 0} {
  puts stderr "design files: $path lists no files"
  exit 2
}
foreach file [dict get $design files] {
  puts $file
}
