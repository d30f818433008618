# scan enable repeaters
# Both modes hold the enable constant, so no repair sees its slews, and the
# wire length repair may leave weak repeaters on it: an INVx1 that drove ten
# scan enable pins over 50 um gave them 344 ps at SS, against 320. The
# layout names stronger cells for such repeaters, and the enable tree is
# then kept as it stands.
if {[llength $scan_enable_repeater_swaps]} {
  set db [ord::get_db]
  set swapped 0
  set kept 0
  proc enable_tree {net} {
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      lappend cells {*}[enable_tree [[$inst findITerm Y] getNet]]
    }
    return $cells
  }
  set enable_net [[ord::get_db_block] findBTerm $scan_enable_port]
  set enable_net [$enable_net getNet]
  foreach inst [enable_tree $enable_net] {
    set master_name [[$inst getMaster] getName]
    foreach {weak strong} $scan_enable_repeater_swaps {
      if {[string match ${weak}_* $master_name]} {
        set stronger [$db findMaster [string map [list ${weak}_ ${strong}_] $master_name]]
        if {$stronger eq "NULL"} {
          error "scan enable: no stronger cell for $master_name"
        }
        $inst swapMaster $stronger
        incr swapped
        break
      }
    }
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    incr kept
  }
  puts "scan enable: $swapped repeaters made stronger, $kept repeaters kept"
}
