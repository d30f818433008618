# port buffers after each repair
# Timing repair once moved a NAND2 onto the net between core_st_addr[0] and
# its port buffer, which leaves the port without a buffer. Each port net
# from buffer_ports is therefore kept as built, and every repair stage ends
# by checking that each buffered port still meets its buffer alone.

# ports that keep their nets: every signal port but the clocks and the
# test controls, whose nets feed the tree builder and the scan enable tree
proc buffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in {clk_core clk_reg scan_en test_mode}} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

proc keep_port_nets {block} {
  set kept 0
  foreach bterm [buffered_ports $block] {
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
  puts "port buffers: $kept port nets kept as built"
}

proc check_port_buffers {block stage} {
  set faults {}
  foreach bterm [buffered_ports $block] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set master none
    if {[llength $iterms]} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      set master [$master getName]
    }
    if {[llength $iterms] != 1 || ![string match BUF* $master]} {
      lappend faults "[$bterm getName] ([llength $iterms] pins, first $master)"
    }
  }
  if {[llength $faults]} {
    puts "port buffers: FAIL after $stage, [llength $faults] ports without a buffer of their own"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "port buffers: logic ahead of a port buffer after $stage"
  }
  puts "port buffers: every buffered port meets its buffer alone after $stage"
}
