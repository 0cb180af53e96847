# Release 2.1: metal-only ECO on the routed partition of release 2.0
#
# Bit 0 of the output register must read 1 where release 2.0 gives -8192:
# for a valid sample clipped low, and for a sum of exactly -8192. Every
# other code is unchanged.
#
# ECO_FIX_AT=select (the default) keeps the register's own bit-0 gate, an
# AO21 that gives (pass AND sum bit 0) OR high clip, and changes two of its
# inputs: it takes running (a valid sample out of reset) and a new select,
# NOT (pass AND NOT odd), where odd is sum bit 0 OR (sign AND sum bits 12 to
# 1 all zero). Pass is the saturation's select for every code but the low
# clip, and the sign is the sum's bit 13, which is the sign of every code in
# range. The high clip keeps its path through the old gate, and the pass
# select goes through one spare gate on its way back.
# ECO_FIX_AT=input drives the register's D pin from a new spare gate instead,
# running AND NOT (pass AND NOT (odd OR high clip)) (the first attempt), and
# ECO_FIX_AT=output leaves the register as it is and puts the test on its
# outputs, ahead of the port and of the capture's copy (the second).
#
# The gates are spare cells of release 2.0, found by type and distance. Base
# layers stay as they are: no cell is added, moved or resized, the fill is
# untouched, and only the nets whose pins change are routed again, on the
# metal layers that ECO_LAYERS names.

# Design with the sign-off parasitics
set_thread_count $::env(NUM_CORES)
define_corners ss ff
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(ECO_SLOW_SPEF)
read_spef -corner ff $::env(ECO_FAST_SPEF)

set reports $::env(ECO_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Output register and its saturation
# Bits 0 to 12 each come from an AO21 of (pass AND sum bit) OR high clip,
# with pass and the high clip shared by all thirteen. Bit 13 is the sign of
# a valid sample. Anything else means the netlist is not the one this ECO
# was written for.
set output_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_round_sat\.cor_code\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set output_flops $bit $inst
  }
}
if {[dict size $output_flops] != 14} {
  error "ECO: found [dict size $output_flops] output flops, not 14"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\[ \\[ \] \\]} $name]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

set sum_bits {}
set pass_net ""
set clip_net ""
for {set bit 0} {$bit < 13} {incr bit} {
  set gate [[driver_of [pin_net [dict get $output_flops $bit] D]] getInst]
  if {![string match AO21x* [[$gate getMaster] getName]]} {
    error "ECO: bit $bit of the output register is driven by [[$gate getMaster] getName], not an AO21"
  }
  set pass [pin_net $gate A1]
  set clip [pin_net $gate B]
  if {$bit == 0} {
    set pass_net $pass
    set clip_net $clip
    set old_gate $gate
  } elseif {$pass ne $pass_net || $clip ne $clip_net} {
    error "ECO: bit $bit does not share the pass and clip selects of bit 0"
  }
  dict set sum_bits $bit [pin_net $gate A2]
}
set sign_net [pin_net [dict get $output_flops 13] D]
set output_d [[dict get $output_flops 0] findITerm D]

set valid_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_sum_tree.valid_r7*} [$inst getName]]} {
    lappend valid_flops $inst
  }
}
if {[llength $valid_flops] != 1} {
  error "ECO: found [llength $valid_flops] flops for the sum's valid, not 1"
}
set invalid_net [pin_net [lindex $valid_flops 0] QN]

# The register's synchronous reset joins valid in the gate ahead of the
# sign bit: its input that reads valid's QN is low only for a valid sample
# out of reset, which bit 0 needs too
set idle_net ""
set sign_gate [[driver_of $sign_net] getInst]
foreach iterm [$sign_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach other [[[driver_of [$iterm getNet]] getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $invalid_net} {
      set idle_net [$iterm getNet]
    }
  }
}
if {$idle_net eq ""} {
  error "ECO: no input of the sign bit's gate reads the sum's valid"
}
# Running is the inverter of the idle term that the pass select's AND term
# reads. The sum's bit 13 is the one input of that AND term that an XOR2
# drives: for every code in range it is the sign, and it is ready about
# 40 ps before the sign bit's own gate.
set running_net ""
foreach iterm [$idle_net getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set candidate [pin_net [$iterm getInst] Y]
    foreach load [$candidate getITerms] {
      if {[$load isInputSignal] && [string match AND* [[[$load getInst] getMaster] getName]]} {
        set running_net $candidate
      }
    }
  }
}
if {$running_net eq ""} {
  error "ECO: no inverter of the idle term feeds an AND gate"
}
set and_term ""
foreach iterm [[[driver_of $pass_net] getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set gate [[driver_of [$iterm getNet]] getInst]
    if {[string match AND* [[$gate getMaster] getName]]} {
      set and_term $gate
    }
  }
}
if {$and_term eq ""} {
  error "ECO: the pass select has no AND term"
}
set s13_nets {}
foreach iterm [$and_term getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    if {[string match XOR2* [[[[driver_of [$iterm getNet]] getInst] getMaster] getName]]} {
      lappend s13_nets [$iterm getNet]
    }
  }
}
if {[llength $s13_nets] != 1} {
  error "ECO: the pass select's AND term has [llength $s13_nets] inputs from an XOR2, not 1"
}
set s13_net [lindex $s13_nets 0]
puts "ECO: running [$running_net getName], sum bit 13 [$s13_net getName], AND term [$and_term getName]"

puts "ECO: pass [$pass_net getName], high clip [$clip_net getName], sign [$sign_net getName],\
  idle [$idle_net getName], old bit 0 gate [$old_gate getName]"

# Slack before the change
foreach corner {ss ff} {
  foreach check {max min} {
    puts "ECO before $corner $check"
    report_checks -path_delay $check -corner $corner -format end
  }
}
report_checks -to [timing_pin $output_d] -corner ss -path_delay max -fields {cap slew fanout} > $reports/bit0_before.txt
report_checks -to [get_ports {cor_code[0]}] -corner ss -path_delay max -fields {cap slew fanout} > $reports/port0_before.txt

# Arrival of each sum bit at the slow corner, to pair the bits
proc arrival {net} {
  set pin [timing_pin [driver_of $net]]
  set times {}
  foreach edge {arrival_max_rise arrival_max_fall} {
    lappend times [get_property $pin $edge]
  }
  return [tcl::mathfunc::max {*}$times]
}

set by_arrival {}
for {set bit 1} {$bit < 13} {incr bit} {
  lappend by_arrival [list $bit [arrival [dict get $sum_bits $bit]]]
}
set by_arrival [lsort -real -index 1 $by_arrival]
set order {}
foreach entry $by_arrival {
  lappend order [lindex $entry 0]
  puts "ECO: sum bit [lindex $entry 0] arrives at [format %.1f [lindex $entry 1]] ps"
}

# The fix as gates
# Each node: name, function, inputs (nets or nodes). The zero test of bits
# 12 to 1 pairs them by arrival, so the latest pair goes through the fewest
# gates. Functions: nor and or take two true inputs, nand two active-low
# ones, aoi21 is NOT ((A1 AND A2) OR B).
set fix_at [expr {[info exists ::env(ECO_FIX_AT)] ? $::env(ECO_FIX_AT) : "select"}]
set nodes {}
proc node {name function inputs} {
  global nodes
  dict set nodes $name [dict create function $function inputs $inputs]
}
if {$fix_at eq "select"} {
  # From the old gate back, each node before the nodes under it, latest
  # inputs first. The sign enters two gates from the old gate's input, sum
  # bits 12 to 9 four, bits 8 to 6 five or six, and bits 5 to 1, 150 to
  # 350 ps earlier, take the spares that are left.
  node select nand {net:pass node:not_odd}
  node not_odd aoi21 {net:s13 node:zero_all bit:0}
  node zero_all nor {node:nonzero_12_11 node:nonzero_10_1}
  node nonzero_12_11 or {bit:12 bit:11}
  node nonzero_10_1 nand {node:zero_10_9 node:zero_8_1}
  node zero_10_9 nor {bit:10 bit:9}
  node zero_8_1 nor {bit:8 node:nonzero_7_1}
  node nonzero_7_1 nand {node:zero_7_6 node:zero_5_1}
  node zero_7_6 nor {bit:7 bit:6}
  node zero_5_1 and {node:zero_5_4 node:zero_3_1}
  node zero_5_4 nor {bit:5 bit:4}
  node zero_3_1 nor {bit:3 node:nonzero_2_1}
  node nonzero_2_1 or {bit:2 bit:1}
  set fix_nodes {select}
} elseif {$fix_at eq "input"} {
  for {set pair 0} {$pair < 6} {incr pair} {
    set first [lindex $order [expr {2 * $pair}]]
    set second [lindex $order [expr {2 * $pair + 1}]]
    node zero_pair_$pair nor [list bit:$first bit:$second]
  }
  node nonzero_low nand {node:zero_pair_0 node:zero_pair_1}
  node nonzero_middle nand {node:zero_pair_2 node:zero_pair_3}
  node nonzero_high nand {node:zero_pair_4 node:zero_pair_5}
  node nonzero_early or {node:nonzero_low node:nonzero_middle}
  node zero_bits nor {node:nonzero_early node:nonzero_high}
  node odd_or_high or {bit:0 net:clip}
  node not_odd aoi21 {net:sign node:zero_bits node:odd_or_high}
  node bit0 aoi21 {net:pass node:not_odd net:idle}
  set fix_nodes {bit0 not_odd}
} elseif {$fix_at eq "output"} {
  for {set pair 0} {$pair < 6} {incr pair} {
    node nonzero_pair_$pair nand [list low:[expr {2 * $pair + 1}] low:[expr {2 * $pair + 2}]]
  }
  for {set quad 0} {$quad < 3} {incr quad} {
    node zero_quad_$quad nor [list node:nonzero_pair_[expr {2 * $quad}] node:nonzero_pair_[expr {2 * $quad + 1}]]
  }
  node zero_low and {node:zero_quad_0 node:zero_quad_1}
  node zero_bits and {node:zero_low node:zero_quad_2}
  node bit0 ao21 {high:13 node:zero_bits high:0}
  node capture_low inv {node:bit0}
  set fix_nodes {bit0 capture_low}
} else {
  error "ECO: ECO_FIX_AT is select, input or output, not $fix_at"
}

# Register outputs, for the fix on the output side: each flop's QN net
# (low), and the net of the inverter that it drives (high)
proc register_net {polarity bit} {
  global output_flops
  set low [pin_net [dict get $output_flops $bit] QN]
  if {$polarity eq "low"} {
    return $low
  }
  foreach iterm [$low getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "ECO: no inverter on the QN net of output bit $bit"
}

# Masters that serve each function, and how their pins are used: an input
# name, or a pin that repeats the input before it. A repeated input stands
# in for a constant one, since the spares' tie-high cells have no net, and
# a new net on one counts as an added cell. Pins left out keep their tie.
set forms [dict create \
  nor {{NOR2x1_ASAP7_75t_L {A B}} {AOI21x1_ASAP7_75t_L {A1 A2:same B}}} \
  nand {{NAND2x1_ASAP7_75t_L {A B}}} \
  or {{AO22x1_ASAP7_75t_L {A1 A2:same B1 B2:same}}} \
  and {{AO22x1_ASAP7_75t_L {A1 A2}}} \
  ao21 {{AO22x1_ASAP7_75t_L {A1 A2 B1 B2:same}}} \
  inv {{INVx1_ASAP7_75t_L {A}}} \
  aoi21 {{AOI21x1_ASAP7_75t_L {A1 A2 B}}}]

# Free spares by master, with their places
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict lappend free $master [list $inst $place]
}

proc place_of_iterm {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Net of an input reference, and the places of its driver
proc input_net {reference} {
  global sum_bits pass_net sign_net idle_net clip_net s13_net running_net
  lassign [split $reference :] kind name
  switch $kind {
    bit { return [dict get $sum_bits $name] }
    low - high { return [register_net $kind $name] }
    net {
      return [dict get [dict create pass $pass_net sign $sign_net idle $idle_net clip $clip_net s13 $s13_net \
        running $running_net] $name]
    }
  }
  return ""
}

# Places of the drivers of the inputs under a node
proc input_places {name} {
  global nodes
  set places {}
  foreach reference [dict get $nodes $name inputs] {
    lassign [split $reference :] kind target
    if {$kind eq "node"} {
      lappend places {*}[input_places $target]
    } else {
      lappend places [place_of_iterm [driver_of [input_net $reference]]]
    }
  }
  return $places
}

# A spare of one of the node's forms, nearest the centre of the given places
set chosen {}
proc choose {name target_places} {
  global nodes forms free chosen
  set function [dict get $nodes $name function]
  set target [centre $target_places]
  set best ""
  foreach form [dict get $forms $function] {
    lassign $form master pins
    if {![dict exists $free $master]} {
      continue
    }
    set index 0
    foreach candidate [dict get $free $master] {
      set reach [distance [lindex $candidate 1] $target]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $master $index $candidate $pins]
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare for $name ($function)"
  }
  lassign $best reach master index candidate pins
  dict set free $master [lreplace [dict get $free $master] $index $index]
  dict set chosen $name [dict create inst [lindex $candidate 0] place [lindex $candidate 1] pins $pins master $master]
  puts "ECO: $name ($function) on [[lindex $candidate 0] getName] $master at [lindex $candidate 1],\
    [format %.1f $reach] um from its target"
}

# Spares chosen from the output back, each as near as it can be to the
# cell that it drives and the drivers under it. The later input of a node
# is served first, so the late sum bits get the nearer spares.
proc choose_tree {name target_places} {
  global nodes chosen
  if {[dict exists $chosen $name]} {
    return
  }
  choose $name $target_places
  set place [dict get $chosen $name place]
  foreach reference [lreverse [dict get $nodes $name inputs]] {
    lassign [split $reference :] kind target
    if {$kind eq "node"} {
      choose_tree $target [concat [input_places $target] [list $place $place]]
    }
  }
}

# On the input side the last gate sits between the pass select, the
# critical input, and the register's D pin. On the output side it sits by
# the port's buffer, and the capture's inverted copy next to it.
# For the select form, each node in the order given takes the free spare of
# a type that serves it with the least sum of distances: to the spare of
# the node that it feeds (or the old gate, for the select), to the driver
# of each net that it reads, and to the centre of the drivers under each
# node that it reads.
proc choose_ordered {first_load} {
  global nodes chosen
  set loads [dict create]
  dict for {name entry} $nodes {
    foreach reference [dict get $entry inputs] {
      lassign [split $reference :] kind target
      if {$kind eq "node"} {
        dict set loads $target $name
      }
    }
  }
  dict for {name entry} $nodes {
    if {[dict exists $loads $name]} {
      set load [dict get $chosen [dict get $loads $name] place]
    } else {
      set load $first_load
    }
    set places [list $load]
    foreach reference [dict get $entry inputs] {
      lassign [split $reference :] kind target
      if {$kind eq "node"} {
        lappend places [centre [input_places $target]]
      } else {
        lappend places [place_of_iterm [driver_of [input_net $reference]]]
      }
    }
    choose_nearest $name $places
  }
}

proc choose_nearest {name places} {
  global nodes forms free chosen
  set function [dict get $nodes $name function]
  set best ""
  foreach form [dict get $forms $function] {
    lassign $form master pins
    if {![dict exists $free $master]} {
      continue
    }
    set index 0
    foreach candidate [dict get $free $master] {
      set reach 0.0
      foreach place $places {
        set reach [expr {$reach + [distance [lindex $candidate 1] $place]}]
      }
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $master $index $candidate $pins]
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare for $name ($function)"
  }
  lassign $best reach master index candidate pins
  dict set free $master [lreplace [dict get $free $master] $index $index]
  dict set chosen $name [dict create inst [lindex $candidate 0] place [lindex $candidate 1] pins $pins master $master]
  puts "ECO: $name ($function) on [[lindex $candidate 0] getName] $master at [lindex $candidate 1],\
    [format %.1f $reach] um to its load and inputs"
}

set port_loads {}
set capture_loads {}
if {$fix_at eq "select"} {
  choose_ordered [place_of_iterm [$old_gate findITerm Y]]
} elseif {$fix_at eq "input"} {
  choose_tree bit0 [list [place_of_iterm [driver_of $pass_net]] [place_of_iterm $output_d]]
} else {
  foreach iterm [[register_net high 0] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  foreach iterm [[register_net low 0] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match INV* $master] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend capture_loads $iterm
    }
  }
  if {$port_loads eq "" || $capture_loads eq ""} {
    error "ECO: output bit 0 has no port load or no capture load"
  }
  choose_tree bit0 [list [place_of_iterm [lindex $port_loads 0]] [place_of_iterm [driver_of [register_net high 0]]]]
  choose_tree capture_low [list [place_of_iterm [lindex $capture_loads 0]] [dict get $chosen bit0 place]]
}

# Netlist edits
# Used inputs leave their tie cell, and every node's output gets a net of
# its own.
set touched [dict create]
set connections {}
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# Names as the netlist writes them, without the database's escapes
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc join_pin {inst pin net role} {
  global connections
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend connections [list [plain [$inst getName]] [[$inst getMaster] getName] $pin \
    [expr {[$iterm isOutputSignal] ? "output" : "input"}] [plain [$net getName]] $role]
}

dict for {name entry} $chosen {
  set net [odb::dbNet_create $block eco_$name]
  dict set chosen $name net $net
}
dict for {name entry} $chosen {
  set inst [dict get $entry inst]
  set inputs [dict get $nodes $name inputs]
  set index 0
  set net ""
  foreach pin [dict get $entry pins] {
    if {[string match *:same $pin]} {
      join_pin $inst [lindex [split $pin :] 0] $net repeat
      continue
    }
    set reference [lindex $inputs $index]
    incr index
    lassign [split $reference :] kind target
    if {$kind eq "node"} {
      set net [dict get $chosen $target net]
    } else {
      set net [input_net $reference]
    }
    join_pin $inst $pin $net detector
  }
  set role [expr {$name in $fix_nodes ? "fix" : "detector"}]
  join_pin $inst Y [dict get $entry net] $role
}
proc move_load {iterm net} {
  global connections
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend connections [list [plain [[$iterm getInst] getName]] [[[$iterm getInst] getMaster] getName] \
    [[$iterm getMTerm] getName] input [plain [$net getName]] fix]
}

if {$fix_at eq "select"} {
  # The old bit-0 gate: A1 takes the new select in place of pass, and A2
  # takes running in place of sum bit 0; B keeps the high clip
  join_pin $old_gate A1 [dict get $chosen select net] fix
  join_pin $old_gate A2 $running_net fix
} elseif {$fix_at eq "input"} {
  move_load $output_d [dict get $chosen bit0 net]
} else {
  foreach iterm $port_loads {
    move_load $iterm [dict get $chosen bit0 net]
  }
  foreach iterm $capture_loads {
    move_load $iterm [dict get $chosen capture_low net]
  }
}

# Records: spares used with their distance to the pins of the nets they
# join, every connection made, and the spares left
set out [open $reports/spares_used.csv w]
puts $out "node,instance,master,x_um,y_um,distance_um"
dict for {name entry} $chosen {
  set inst [dict get $entry inst]
  set place [dict get $entry place]
  set reach 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set reach [expr {max($reach, [distance $place [place_of_iterm $other]])}]
      }
    }
  }
  puts $out [format "%s,%s,%s,%.3f,%.3f,%.1f" $name [$inst getName] [dict get $entry master] {*}$place $reach]
}
close $out

set out [open $reports/connections.csv w]
puts $out "instance,master,pin,direction,net,role"
foreach connection $connections {
  puts $out [join $connection ,]
}
close $out

set out [open $reports/spares_left.csv w]
puts $out "instance,master,x_um,y_um"
dict for {master entries} $free {
  foreach entry $entries {
    puts $out [format "%s,%s,%.3f,%.3f" [[lindex $entry 0] getName] $master {*}[lindex $entry 1]]
  }
}
close $out

# Routes of the touched nets only
# Their guides keep to ECO_LAYERS. The detailed router keeps the level's
# own layer range, since it routes anew every net that has wire above its
# top layer.
set layers [split $::env(ECO_ROUTE_LAYERS) -]
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] -verbose 1
set out [open $reports/touched_nets.txt w]
puts $out [join $touched_names "\n"]
close $out
puts "ECO: [dict size $chosen] spares used, [llength $touched_names] nets touched"

# Slack after, with the new wires estimated from the routing
estimate_parasitics -global_routing
foreach corner {ss ff} {
  foreach check {max min} {
    puts "ECO after $corner $check"
    report_checks -path_delay $check -corner $corner -format end
  }
}
report_checks -to [timing_pin $output_d] -corner ss -path_delay max -fields {cap slew fanout} > $reports/bit0_after.txt
report_checks -to [timing_pin $output_d] -corner ff -path_delay min -fields {cap slew fanout} > $reports/bit0_hold_after.txt
report_checks -to [get_ports {cor_code[0]}] -corner ss -path_delay max -fields {cap slew fanout} > $reports/port0_after.txt
set fix_net [expr {$fix_at eq "select" ? "select" : "bit0"}]
report_checks -through [get_nets [[dict get $chosen $fix_net net] getName]] -corner ss -path_delay max -format end -group_path_count 5 \
  > $reports/fix_paths_after.txt

write_db $::env(ECO_OUT_DB)
