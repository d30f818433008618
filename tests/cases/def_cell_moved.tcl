# copy of a DEF with its first logic cell moved one site to the east
lassign $argv source target
set site_dbu 54

set input [open $source]
set output [open $target w]
set moved ""
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set inside 0
  }
  if {$inside && $moved eq "" \
      && [regexp {^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \).*)$} $line -> head name master x y tail] \
      && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set line "$head[expr {$x + $site_dbu}] $y$tail"
    set moved $name
  }
  puts $output $line
}
close $input
close $output
if {$moved eq ""} {
  puts stderr "def_cell_moved: no placed logic cell in $source"
  exit 1
}
puts "def_cell_moved: $moved moved by $site_dbu database units"
