source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SCAN_ODB SCAN_DIR} {
  if {![info exists ::env($name)]} {
    puts "scan chains: FAIL input: $name is not set"
    exit 2
  }
}
if {![file readable $::env(SCAN_ODB)]} {
  puts "scan chains: FAIL input: no readable database $::env(SCAN_ODB)"
  exit 2
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
file mkdir $::env(SCAN_DIR)

# loads of a net behind buffers and inverters
# Each load comes with the number of inverters passed on the way, so that
# the polarity of a chain counts repair inverters as well as the flops.
# Repair also puts the clock inverter cells (CKINV) on data paths.
proc chain_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output [expr {$inversions + ($kind in {INV CKINV})}]]
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $inversions]
    }
  }
  return $loads
}

# clock port of a register and the inverters on the way
# Only buffers, inverters and clock gates may stand between the port and a
# flop, so any other driver leaves the source unknown.
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source {"" 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {[lindex $source 0] ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {[$input getNet] ne "NULL"} {
      lassign [clock_source [$input getNet]] root inversions
      set source [list $root [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
    }
  }
  set clock_source_of($net) $source
  return $source
}

# shift latency in clock cycles
# Time counts in quarter cycles: rising edges at 4n, falling edges at 4n+2.
# The bench drives scan_in a quarter cycle after the rising edge and samples
# scan_out three quarters after it, and each flop takes its input at the
# first edge of its own kind after the input changed.
proc shift_latency {edges} {
  set time 1
  foreach edge $edges {
    set offset [expr {$edge eq "fall" ? 2 : 0}]
    set time [expr {$time + 1 + ($offset - $time - 1) % 4}]
  }
  return [expr {int(ceil(($time - 2) / 4.0))}]
}

# follow each chain from its scan input
set faults {}
set chained [dict create]
set rows {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set input [$block findBTerm "$scan_in_port\[$index\]"]
  set output_name "$scan_out_port\[$index\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend faults "chain $index has no scan input"
    continue
  }
  set net [$input getNet]
  set inversions 0
  set edges {}
  set domains {}
  set wire_inverters 0
  set complete 0
  while 1 {
    set next {}
    set reached ""
    foreach load [chain_loads $net $inversions] {
      lassign $load term count
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] eq $output_name} {
          set reached $count
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [list [$term getInst] $count]
      }
    }
    if {$reached ne "" && [llength $next] == 0} {
      incr wire_inverters [expr {$reached - $inversions}]
      set inversions $reached
      set complete 1
      break
    }
    if {[llength $next] != 1} {
      lappend faults "chain $index breaks after [llength $edges] flops ([llength $next] scan inputs follow)"
      break
    }
    lassign [lindex $next 0] flop count
    incr wire_inverters [expr {$count - $inversions}]
    if {[dict exists $chained $flop]} {
      lappend faults "chain $index reaches [$flop getName] a second time"
      break
    }
    set master [[$flop getMaster] getName]
    if {![string match {SDF[HL]*} $master]} {
      lappend faults "chain $index passes [$flop getName] ($master), which is no scan flop"
      break
    }
    dict set chained $flop $index
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      lappend faults "chain $index: [$flop getName] has no clock"
      break
    }
    lassign [clock_source $clock_net] root clock_inversions
    if {$root eq ""} {
      lappend faults "chain $index: the clock of [$flop getName] comes from no port"
    }
    set falling [expr {[string match SDFL* $master] ^ ($clock_inversions % 2)}]
    lappend edges [expr {$falling ? "fall" : "rise"}]
    lappend domains $root
    # the scan flops have only an inverted output
    set inversions [expr {$count + 1}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $index ends on [$flop getName] with no output"
      break
    }
  }
  if {!$complete} {
    continue
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    lappend faults "chain $index spans clocks {$domains}"
  }
  lappend rows [list $index [lindex $domains 0] [llength $edges] [llength [lsearch -all $edges fall]] \
    $wire_inverters [expr {$inversions % 2}] [shift_latency $edges]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDF[HL]*} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set loose [expr {$scan_flops - [dict size $chained]}]
if {$loose} {
  lappend faults "$loose of $scan_flops scan flops in no chain"
}

# chain table and bench parameters
set table [open [file join $::env(SCAN_DIR) chains.txt] w]
puts $table [format "%-5s %-8s %5s %7s %9s %7s %7s" chain clock flops falling inverters inverts latency]
foreach row $rows {
  puts $table [format "%-5d %-8s %5d %7d %9d %7d %7d" {*}$row]
}
close $table

set lengths {}
set latencies {}
set polarities {}
foreach row $rows {
  lassign $row index domain flops falling inverters inverts latency
  lappend lengths $flops
  lappend latencies $latency
  lappend polarities "1'b$inverts"
}
set include [open [file join $::env(SCAN_DIR) scan_chains.svh] w]
puts $include "localparam int CHAIN_COUNT = [llength $rows];"
puts $include "localparam int CHAIN_FLOPS \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $include "localparam int CHAIN_LATENCY \[CHAIN_COUNT\] = '{[join $latencies {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $polarities {, }]};"
close $include

# taps, fill and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $::env(SCAN_DIR) fmb_scan.v]

if {[llength $faults]} {
  foreach fault $faults {
    puts "scan chains: FAIL $fault"
  }
  exit 1
}
puts "scan chains: [llength $rows] chains traced over $scan_flops scan flops"
exit 0
