# Release 2.1, reach of the nearest spares from the path into bit 0
#
# A probe, not a fix: on release 2.0's routed partition it gives each late
# input of the bit-0 logic (the last sum bits, the pass select and its
# AND5 term, the high clip, the sign gate's select input) one extra load, the
# input of the nearest free spare inverter, and reports when the signal
# arrives there at the slow corner. Any metal-only form of the fix
# has to start from those arrivals and reach the register's D pin by its
# required time. Wires are estimated from the placement for every net,
# before and after, so the figures compare with each other and not with
# sign-off's extraction. The database is not written.

define_corners ss
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner ss $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reach: net [$net getName] has no driving cell"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "reach: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc timing_pin {iterm} {
  return [get_pins [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc place_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc late {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The output register and its bit-0 logic, found as the ECO script finds them
set output_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_round_sat\.cor_code\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set output_flops $bit $inst
  }
}
if {[dict size $output_flops] != 14} {
  error "reach: found [dict size $output_flops] output flops, not 14"
}
set signals {}
for {set bit 1} {$bit < 13} {incr bit} {
  set gate [[driver_of [pin_net [dict get $output_flops $bit] D]] getInst]
  if {![string match AO21x* [[$gate getMaster] getName]]} {
    error "reach: bit $bit of the output register is driven by [[$gate getMaster] getName], not an AO21"
  }
  dict set signals "sum bit $bit" [pin_net $gate A2]
}
set old_gate [[driver_of [pin_net [dict get $output_flops 0] D]] getInst]
set pass_net [pin_net $old_gate A1]
dict set signals "pass" $pass_net
dict set signals "high clip" [pin_net $old_gate B]
set pass_gate [[driver_of $pass_net] getInst]
foreach iterm [$pass_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set term [[driver_of [$iterm getNet]] getInst]
    if {[string match AND5x* [[$term getMaster] getName]]} {
      dict set signals "pass's AND5 term" [$iterm getNet]
    }
  }
}
if {![dict exists $signals "pass's AND5 term"]} {
  error "reach: the pass select has no AND5 term"
}
set sign_gate [[driver_of [pin_net [dict get $output_flops 13] D]] getInst]
if {![string match NOR2x* [[$sign_gate getMaster] getName]]} {
  error "reach: bit 13 is driven by [[$sign_gate getMaster] getName], not a NOR2"
}
# The sign gate's inputs are idle (an OR2) and the select that is low for
# a negative code
foreach pin {A B} {
  set net [pin_net $sign_gate $pin]
  if {![string match OR2x* [[[[driver_of $net] getInst] getMaster] getName]]} {
    dict set signals "sign select" $net
  }
}
if {![dict exists $signals "sign select"]} {
  error "reach: no select input on the sign gate"
}

set d_pin [timing_pin [[dict get $output_flops 0] findITerm D]]
estimate_parasitics -placement
set required_before [get_property $d_pin required_max]
set slack_before [get_property $d_pin slack_max]
set arrival_before {}
dict for {name net} $signals {
  dict set arrival_before $name [late [timing_pin [driver_of $net]]]
}

# The latest four sum bits and every select get one spare inverter each,
# the nearest free one to the signal's driver
set by_arrival {}
foreach name [lsearch -all -inline [dict keys $signals] "sum bit*"] {
  lappend by_arrival [list $name [dict get $arrival_before $name]]
}
set probed [lmap entry [lrange [lsort -real -decreasing -index 1 $by_arrival] 0 3] {lindex $entry 0}]
lappend probed "pass" "pass's AND5 term" "high clip" "sign select"

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match INVx* [[$inst getMaster] getName]]} {
    lappend free $inst
  }
}
set loads {}
foreach name $probed {
  set net [dict get $signals $name]
  set from [place_of [[driver_of $net] getInst]]
  set best ""
  foreach inst $free {
    set place [place_of $inst]
    set reach [expr {abs([lindex $place 0] - [lindex $from 0]) + abs([lindex $place 1] - [lindex $from 1])}]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $inst $reach]
    }
  }
  if {$best eq ""} {
    error "reach: no free spare inverter for $name"
  }
  lassign $best inst reach
  set free [lsearch -all -inline -not -exact $free $inst]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set loads $name [list $inst $reach]
}

estimate_parasitics -placement
puts [format "bit 0 D pin: required %.1f ps, slack %.1f ps before, %.1f ps with the probe loads" \
  $required_before $slack_before [get_property $d_pin slack_max]]
puts "reach: signal, arrival at its driver before (ps), spare, distance (um), arrival at the spare (ps)"
foreach name $probed {
  lassign [dict get $loads $name] inst reach
  puts [format "reach: %s, %.1f, %s, %.1f, %.1f" $name [dict get $arrival_before $name] [$inst getName] $reach \
    [late [timing_pin [$inst findITerm A]]]]
}
