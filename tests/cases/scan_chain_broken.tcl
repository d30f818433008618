source [file join [file dirname [info script]] .. .. flow settings.tcl]

# the first flop of chain 5 with its scan input (SI) or scan enable (SE) tied low
set pin $::env(SCAN_CASE_PIN)
read_db $::env(SCAN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# first flop of chain 5, behind any buffers on the port
set net [[$block findBTerm "$scan_in_port\[5\]"] getNet]
set flop ""
while {$flop eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      break
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$flop eq "" && $next eq ""} {
    error "scan case: no flop behind $scan_in_port\[5\]"
  }
  if {$flop eq ""} {
    set net $next
  }
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set term [$flop findITerm $pin]
# a layout may keep its scan enable nets untouchable
[$term getNet] setDoNotTouch 0
$term disconnect
$term connect $low
puts "scan case: $pin of [$flop getName] tied low"

write_db $::env(BROKEN_ODB)
