# Scan stitch by location after the first global placement, with the spine's
# flops shared out so that all chains are about equally long
#
# Chains that run through a partition take spine flops in front of it. Each
# partition takes the flops nearest its scan inputs, cut into wedges so that
# every segment ends close to the pins, and the spine's own chains take the
# rest in bands by height. The lengths are planned from the
# partition chain's length in SCAN_BLOCK_FLOPS, because this database holds
# only the partition's abstract.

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

# Name for a new net or cell without bus brackets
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

# Buffer of SCAN_PORT_BUFFER cells between a port and the chain
proc port_buffer {block near name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net that the first SI of a chain reads, behind the port's buffer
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

# A net left with a tie cell and no load goes, tie and all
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

# Input pin that the last QN of a spine chain drives. The RTL ties the
# spine's scan outputs low, and synthesis may share that constant net with
# other ports, so the port leaves it for a net of its own.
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

# The nearest flop that may end a segment takes the last place, because a
# synchronizer's first stage (SCAN_NOT_LAST, *.meta*) must not drive a port or
# a partition.
proc keep_off_end {order} {
  if {![info exists ::env(SCAN_NOT_LAST)] || ![llength $order]} {
    return $order
  }
  set keep [expr {[llength $order] - 1}]
  while {$keep > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $keep 0] getName]]} {
    incr keep -1
  }
  if {[string match $::env(SCAN_NOT_LAST) [[lindex $order $keep 0] getName]]} {
    error "scan_stitch_balanced: every flop of a segment matches SCAN_NOT_LAST"
  }
  concat [lreplace $order $keep $keep] [list [lindex $order $keep]]
}

# Connects flops in order from a net onwards and returns the last QN net
proc stitch {block net order} {
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }
  return $net
}

# Partition scan input that a scan port reaches through its buffer and any
# repeaters that placement added
proc block_scan_pin {bterm} {
  set nets [list [$bterm getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_stitch_balanced: [$bterm getName] reaches [llength $found] partition scan inputs, not one"
  }
  return [lindex $found 0]
}

proc center {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend by_clock $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set scan_flops [llength [concat {*}[dict values $by_clock]]]

# SCAN_BLOCK_CHAINS gives the chains whose scan_in ports feed partition scan
# inputs, as clock, first port and number ("clk 0 32"), and SCAN_BLOCK_FLOPS
# the flops on each partition chain (729).
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set block_chains $::env(SCAN_BLOCK_CHAINS)
}
set block_flops 0
if {[llength $block_chains]} {
  if {![info exists ::env(SCAN_BLOCK_FLOPS)] || ![string is integer -strict $::env(SCAN_BLOCK_FLOPS)]} {
    error "scan_stitch_balanced: SCAN_BLOCK_CHAINS needs SCAN_BLOCK_FLOPS"
  }
  set block_flops $::env(SCAN_BLOCK_FLOPS)
}
foreach {block_clock block_first block_count} $block_chains {
  if {[lsearch -exact [lmap {clock first count} $::env(SCAN_CHAINS) {set clock}] $block_clock] < 0} {
    error "scan_stitch_balanced: SCAN_BLOCK_CHAINS names $block_clock, which SCAN_CHAINS lacks"
  }
}
set lengths {}
set stitched 0

# SCAN_CHAINS gives, for each clock, its port, the first scan port of the
# spine's own chains and their number ("clk 32 4 hclk 36 1"). A clock with
# chains through the partitions has one own chain a partition row.
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch_balanced: no scan flops on $clock"
  }
  set flops [dict get $by_clock $clock]
  set total [llength $flops]
  dict unset by_clock $clock

  set through {}
  foreach {block_clock block_first block_count} $block_chains {
    if {$block_clock eq $clock} {
      set through [list $block_first $block_count]
    }
  }

  # Other clocks: one band a chain, as scan_stitch.tcl does
  if {![llength $through]} {
    set flops [lsort -real -index 2 $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $band] / 2}]
      set order [keep_off_end [concat \
        [lsort -real -decreasing -index 1 [lrange $band $half end]] \
        [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]]]
      set port_index [expr {$first + $chain}]

      set net [port_buffer_net $block [$block findBTerm "scan_in\[$port_index\]"] [lindex $order 0 0]]
      set net [stitch $block $net $order]
      [port_buffer_pin $block [$block findBTerm "scan_out\[$port_index\]"] [lindex $order end 0]] connect $net

      incr stitched [llength $order]
      lappend lengths [llength $order]
      utl::report "Scan chain $port_index on $clock: [llength $order] spine flops"
    }
    continue
  }

  # Partition scan inputs behind the through chains' ports
  lassign $through block_first block_count
  set partitions {}
  for {set port_index $block_first} {$port_index < $block_first + $block_count} {incr port_index} {
    set bterm [$block findBTerm "scan_in\[$port_index\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch_balanced: no port scan_in\[$port_index\]"
    }
    set pin [block_scan_pin $bterm]
    set partition [$pin getInst]
    set partition_clock [clock_port [[$partition findITerm clk] getNet]]
    if {$partition_clock ne $clock} {
      error "scan_stitch_balanced: [$partition getName] is clocked by '$partition_clock', not $clock"
    }
    dict lappend partitions [$partition getName] [list $port_index $pin {*}[center [$pin getBBox] $dbu]]
  }

  # Partition rows, north first, each with one own chain
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
  set placed {}
  foreach name [dict keys $partitions] {
    set box [[$block findInst $name] getBBox]
    lappend placed [list $name {*}[center $box $dbu] [expr {[$box yMin] / double($dbu)}]]
  }
  set rows {}
  foreach partition [lsort -real -decreasing -index 2 $placed] {
    lassign $partition name x y bottom
    if {[llength $rows] && $y > [lindex $rows end 0]} {
      lset rows end 1 [concat [lindex $rows end 1] [list $partition]]
    } else {
      lappend rows [list $bottom [list $partition]]
    }
  }
  if {[llength $rows] != $count} {
    error "scan_stitch_balanced: $clock has $count own chains for [llength $rows] partition rows"
  }

  # Chain lengths, as even as whole flops allow, own chains first
  set chains [expr {$block_count + $count}]
  set length_sum [expr {$total + $block_count * $block_flops}]
  set base [expr {$length_sum / $chains}]
  set extra [expr {$length_sum % $chains}]
  set planned {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_index [expr {$chain < $count ? $first + $chain : $block_first + $chain - $count}]
    dict set planned $port_index [expr {$base + ($chain < $extra ? 1 : 0)}]
  }
  if {$base < $block_flops} {
    error "scan_stitch_balanced: $total flops on $clock are too few to bring every chain to the\
partitions' $block_flops"
  }

  # Each partition takes the flops nearest its scan inputs, north row first,
  # cut into wedges from south to north, one a chain
  set pool $flops
  set hop_worst 0.0
  foreach row $rows {
    foreach partition [lindex $row 1] {
      lassign $partition name x
      set facing [expr {$x < $die_middle ? 1 : -1}]
      set entries [lsort -real -index 3 [dict get $partitions $name]]
      set pin_x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
      set pin_y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / [llength $entries]}]
      set spine_counts [lmap entry $entries {expr {[dict get $planned [lindex $entry 0]] - $block_flops}}]
      set group_count [tcl::mathop::+ {*}$spine_counts]
      set nearest [lsort -real -index 0 [lmap flop $pool {
        list [expr {hypot([lindex $flop 1] - $pin_x, [lindex $flop 2] - $pin_y)}] $flop
      }]]
      if {[llength $nearest] < $group_count} {
        error "scan_stitch_balanced: $name wants $group_count flops on $clock, [llength $nearest] are left"
      }
      set pool [lmap item [lrange $nearest $group_count end] {lindex $item 1}]

      # Wedges around the flop nearest the pins, not the pins themselves, so
      # that every wedge reaches close to them where the spine beside the
      # pins holds no flops of this clock
      lassign [lindex $nearest 0 1] apex apex_x apex_y
      set group [lsort -real -index 0 [lmap item [lrange $nearest 0 [expr {$group_count - 1}]] {
        list [expr {atan2([lindex $item 1 2] - $apex_y, $facing * ([lindex $item 1 1] - $apex_x))}] {*}$item
      }]]

      set start 0
      foreach entry $entries spine_count $spine_counts {
        lassign $entry port_index pin
        set wedge [lrange $group $start [expr {$start + $spine_count - 1}]]
        incr start $spine_count

        # Out along the half of the wedge without its nearest flop and back
        # along the other, so the segment ends beside the pins
        set half [expr {[llength $wedge] / 2}]
        set inner [lindex [lsort -real -index 1 $wedge] 0]
        set first_half [lrange $wedge 0 [expr {$half - 1}]]
        set second_half [lrange $wedge $half end]
        if {$inner in $first_half} {
          lassign [list $second_half $first_half] first_half second_half
        }
        set order [keep_off_end [lmap item [concat \
          [lsort -real -index 1 $first_half] [lsort -real -decreasing -index 1 $second_half]] {lindex $item 2}]]

        # The net that fed the partition, behind the port buffer and its
        # repeaters, now feeds the segment. The repeaters still serve the
        # long wire from the port down to the row.
        set net [$pin getNet]
        set bterm [$block findBTerm "scan_in\[$port_index\]"]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && $iterm ne $pin} {
            error "scan_stitch_balanced: scan_in\[$port_index\] also drives [[$iterm getInst] getName]"
          }
        }
        $pin disconnect
        if {$net eq [$bterm getNet]} {
          set net [port_buffer_net $block $bterm [expr {[llength $order] ? [lindex $order 0 0] : [$pin getInst]}]]
        }
        $pin connect [stitch $block $net $order]

        if {[llength $order]} {
          lassign [center [$pin getBBox] $dbu] x y
          set hop [expr {abs([lindex $order end 1] - $x) + abs([lindex $order end 2] - $y)}]
          set hop_worst [expr {max($hop_worst, $hop)}]
        }
        incr stitched [llength $order]
        lappend lengths [expr {[llength $order] + $block_flops}]
        utl::report "Scan chain $port_index on $clock: [llength $order] spine flops + $block_flops in $name\
= [expr {[llength $order] + $block_flops}]"
      }
    }
  }

  # The rest in bands by height, north first, one a row's own chain: west
  # on the northern half of the band and back east on the southern
  set pool [lsort -real -decreasing -index 2 $pool]
  set taken 0
  for {set row 0} {$row < $count} {incr row} {
    set own_index [expr {$first + $row}]
    set band [lsort -real -index 2 [lrange $pool $taken [expr {$taken + [dict get $planned $own_index] - 1}]]]
    incr taken [llength $band]
    if {[llength $band] != [dict get $planned $own_index]} {
      error "scan_stitch_balanced: chain $own_index wants [dict get $planned $own_index] flops,\
[llength $band] are left"
    }
    set half [expr {[llength $band] / 2}]
    set order [keep_off_end [concat \
      [lsort -real -decreasing -index 1 [lrange $band $half end]] \
      [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]]]
    set net [port_buffer_net $block [$block findBTerm "scan_in\[$own_index\]"] [lindex $order 0 0]]
    set net [stitch $block $net $order]
    [port_buffer_pin $block [$block findBTerm "scan_out\[$own_index\]"] [lindex $order end 0]] connect $net
    incr stitched [llength $order]
    lappend lengths [llength $order]
    utl::report "Scan chain $own_index on $clock: [llength $order] spine flops"
  }
  if {$taken != [llength $pool]} {
    error "scan_stitch_balanced: [expr {[llength $pool] - $taken}] flops on $clock are on no chain"
  }
  utl::report [format "Scan segments on %s: farthest last flop %.1f um from its partition pin" $clock $hop_worst]
}

if {[dict size $by_clock]} {
  error "scan_stitch_balanced: scan flops on clocks without chains: [dict keys $by_clock]"
}

# Every scan flop on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open || $stitched != $scan_flops} {
  error "scan_stitch_balanced: $stitched of $scan_flops scan flops stitched, $open with SI open"
}

set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
utl::report [format "Scan balance: %d chains, longest %d, mean %.1f, ratio %.3f" \
  [llength $lengths] $longest $mean [expr {$longest / $mean}]]

# Supplies of the new port buffers
global_connect
