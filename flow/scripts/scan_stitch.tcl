# Scan stitch by location after the first global placement
# SCAN_CHAINS holds, for each clock, its port, the first scan port index and
# the number of chains (corrector: "clk 0 4"), and SCAN_NOT_LAST names flops
# that may not end a chain. Each clock's scan flops are cut into bands by
# height, one chain a band. A chain runs west along the upper half of its
# band and comes back east along the lower half, so it starts and ends near
# the pin field. SDFH has only QN, so data inverts at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    foreach input {CLK A} {
      set pin [[$iterm getInst] findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $cell]} {
        return [clock_port [$pin getNet]]
      }
    }
  }
  return ""
}

# Name for a new net or cell without bus brackets, which SPEF and Verilog
# writers read as bits of a bus: scan_in[2] becomes scan_in_2
proc plain_name {name} {
  string map {[ _ ] {}} $name
}

# Net of a flop's output, made if the register drives nothing
proc output_net {block flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[incr ::scan_q_count]"]
    $pin connect $net
  }
  $pin getNet
}

# Buffer between a port and the chain; the sign-off rules want one at every
# port that switches, and the flow buffered only the ports with loads.
proc port_buffer {block near name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net that the first SI of a chain reads
proc port_buffer_net {block bterm near} {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [plain_name [$bterm getName]]]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $block $near "[plain_name [$bterm getName]]_buffer"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "[plain_name [$bterm getName]]_buffered"]
  [$buffer findITerm Y] connect $net
  return $net
}

# A net left with a tie cell and no load goes, tie and all; returns 1 if it
# went
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  return 1
}

# Input pin that the last QN of a chain drives. The RTL ties the scan outputs
# low, and synthesis may share that constant net with other ports and with
# constant flop inputs, so the port leaves it for a net of its own.
proc port_buffer_pin {block bterm near} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 1} {
        set pin [$inst findITerm A]
        set tied [$pin getNet]
        $pin disconnect
        drop_idle_tie $tied
        return $pin
      }
    }
    $bterm disconnect
    # A constant net that keeps the port's name beside the port's own net
    # reads as a second driver of the port in the written netlist.
    if {![drop_idle_tie $old] && [$old getName] eq [$bterm getName]} {
      $old rename "[plain_name [$bterm getName]]_tied"
    }
  }
  set port_net [odb::dbNet_create $block "[plain_name [$bterm getName]]_port"]
  $bterm connect $port_net
  set buffer [port_buffer $block $near "[plain_name [$bterm getName]]_buffer"]
  [$buffer findITerm Y] connect $port_net
  return [$buffer findITerm A]
}

# Scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend by_clock $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set flops [lsort -real -index 2 [dict get $by_clock $clock]]
  set total [llength $flops]
  dict unset by_clock $clock

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 1 [lrange $band $half end]] \
      [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]]
    set port_index [expr {$first + $chain}]

    # A chain must not end on the first stage of a synchronizer, so the
    # nearest other flop takes the last place.
    if {[info exists ::env(SCAN_NOT_LAST)]} {
      set last [expr {[llength $order] - 1}]
      set keep $last
      while {$keep > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $keep 0] getName]]} {
        incr keep -1
      }
      set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
    }

    # Chain input, behind a port buffer
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set net [port_buffer_net $block $scan_in [lindex $order 0 0]]

    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
    }

    # Chain output, through a port buffer in place of the tie that held it low
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    [port_buffer_pin $block $scan_out [lindex $order end 0]] connect $net

    utl::report "Scan chain $port_index on $clock: [llength $order] flops"
  }
}

if {[dict size $by_clock]} {
  error "scan_stitch: scan flops on clocks without chains: [dict keys $by_clock]"
}

# Supplies of the new port buffers
global_connect
