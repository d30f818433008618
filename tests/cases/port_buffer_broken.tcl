source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $flow_dir port_buffers.tcl]
read_db $::env(PORT_BUFFER_DB)
set block [ord::get_db_block]

# one load of core_st_addr[0] moved ahead of its port buffer, as the repair once did
set port_net [[$block findBTerm {core_st_addr[0]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set load [lindex [lsearch -all -inline -not [lmap it [[$iterm getNet] getITerms] {expr {[$it isInputSignal] ? $it : ""}}] ""] 0]
  }
}
# the net is kept as built, which odb enforces too, so the mark comes off first
$port_net setDoNotTouch 0
$load disconnect
$load connect $port_net
puts "moved [[$load getInst] getName] ahead of [$buffer getName]"

check_port_buffers $block "a planted fault"
