# a sign-off run whose ir folder is spoiled, beside the good run's other folders
lassign $argv case_name run_dir broken_dir
set nodes_kept 1000

file delete -force $broken_dir
file mkdir [file join $broken_dir ir]
foreach folder {layout power} {
  if {[file isdirectory [file join $run_dir $folder]]} {
    file link -symbolic [file join $broken_dir $folder] [file normalize [file join $run_dir $folder]]
  }
}
proc link_ir {run_dir broken_dir name} {
  set source [file normalize [file join $run_dir ir $name]]
  if {![file exists $source]} {
    error "no $source to start from"
  }
  file link -symbolic [file join $broken_dir ir $name] $source
}

switch $case_name {
  missing_rail {
    # the ground rail's report and nodes never written
    link_ir $run_dir $broken_dir VDD.log
    link_ir $run_dir $broken_dir VDD.voltage.csv
  }
  cut_nodes {
    # the power rail's node file ends inside a line, as a full disk leaves it
    link_ir $run_dir $broken_dir VDD.log
    link_ir $run_dir $broken_dir VSS.log
    link_ir $run_dir $broken_dir VSS.voltage.csv
    set input [open [file join $run_dir ir VDD.voltage.csv]]
    set output [open [file join $broken_dir ir VDD.voltage.csv] w]
    for {set index 0} {$index <= $nodes_kept} {incr index} {
      if {[gets $input line] < 0} {
        error "the node file has fewer than $nodes_kept lines"
      }
      puts $output $line
    }
    gets $input line
    puts -nonewline $output [join [lrange [split $line ,] 0 2] ,]
    close $input
    close $output
  }
  default {
    error "unknown case $case_name"
  }
}
