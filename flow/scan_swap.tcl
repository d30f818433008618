source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir libraries.tcl]
read_db [file join $place_dir 2_macros_pins_grid.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# flops that stay plain
# The reset chains keep plain flops: their first two stages are cleared
# asynchronously and have no scan twin, and the two stages behind them make
# the domain's reset, which must not shift.
set plain {}
set asynchronous 0
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[string match $async_flop_cells $master_name]} {
    incr asynchronous
    continue
  }
  if {![regexp $plain_flop_regexp $master_name]} {
    if {![string match $clock_gate_cells $master_name]} {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }
  foreach pattern $reset_chain_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend plain $inst
      break
    }
  }
}
if {[llength $unscannable]} {
  error "scan: [llength $unscannable] registers have no scan twin, such as [lrange $unscannable 0 4]"
}
# every chain has two cleared stages and at least two plain ones behind them
if {[llength $plain] < $asynchronous} {
  error "scan: $asynchronous asynchronously cleared flops but only [llength $plain] plain reset stages match $reset_chain_patterns"
}

# swap to scan flops
# The scan twin has two more pins, so a new cell takes the old one's nets,
# name and placement group, and its scan enable joins the port net.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $plain_flop_regexp $master_name -> edge drive flavour] || [lsearch $plain $inst] >= 0} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $plain] plain reset stages, $asynchronous asynchronously cleared flops"

write_db [file join $place_dir 3_scan.odb]
