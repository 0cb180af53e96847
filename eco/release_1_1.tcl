# Release 1.1: functional ECO on the routed top of release 1.0
#
# Three edits follow the patched RTL. The AHB slave's hreadyout becomes
# accepting OR NOT hresetn, one OR gate in front of the hreadyout output
# buffer, fed by the inverter that already stands behind the hresetn input
# buffer. The slave's accepting term ignores early_held while hrst_n is
# low, one OR gate more. The loopback alignment's candidate error and tag
# get a second register, 28 scan flops with an inverter each, which join
# the scan chains just ahead of the registers that they feed. The layout
# has no spare cells, so the new cells are placed in the rows: the fill
# under each is taken out, every other cell stays locked, and only the
# touched nets are routed again, on all layers.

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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Slack of the release 1.0 top
foreach corner {ss ff} {
  foreach check {max min} {
    puts "ECO before $corner $check"
    report_checks -path_delay $check -corner $corner -format end
  }
}
report_checks -to [get_ports hreadyout] -corner ss -path_delay max > $reports/hreadyout_before.txt
report_checks -to [get_pins {u_align.candidate_error*/D u_align.candidate_tag*/D}] -corner ss -path_delay max \
  -group_path_count 28 -format end > $reports/candidate_before.txt

# Fill under a new cell
# Places CELL on the nearest sites to REFERENCE, within 25 um, that hold
# only fill, and takes that fill out. New cells count as taken.
set removed_fill {}

proc place_beside {name reference} {
  global block dbu site_width removed_fill
  set master [[$block findInst $name] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set anchor [[$block findInst $reference] getBBox]
  set reach [expr {25 * $dbu}]

  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne [$block findInst $name] && [$box xMax] > [$anchor xMin] - $reach - $width
        && [$box xMin] < [$anchor xMin] + $reach + $width && [$box yMax] > [$anchor yMin] - $reach - $height
        && [$box yMin] < [$anchor yMin] + $reach + $height && [$inst isPlaced]} {
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getType] $inst]
    }
  }

  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$anchor yMin]) > 8 * $height} {
      continue
    }
    for {set x [$row_box xMin]} {$x + $width <= [$row_box xMax]} {incr x $site_width} {
      set distance [expr {abs($x - [$anchor xMin]) + abs([$row_box yMin] - [$anchor yMin])}]
      if {$distance < $reach} {
        lappend candidates [list $distance $x [$row_box yMin]]
      }
    }
  }

  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set fill {}
    set free 1
    foreach box $near {
      lassign $box x0 y0 x1 y1 type inst
      if {$x0 < $x + $width && $x1 > $x && $y0 < $y + $height && $y1 > $y} {
        if {$type ne "CORE_SPACER"} {
          set free 0
          break
        }
        lappend fill $inst
      }
    }
    if {$free} {
      foreach inst $fill {
        lappend removed_fill [$inst getName]
        odb::dbInst_destroy $inst
      }
      place_inst -name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts "ECO: $name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um beside $reference"
      return
    }
  }
  error "no room for $name within 25 um of $reference"
}

# Netlist edits in the database, by name, since the register names hold
# characters that the timer's commands would read as patterns
set new_cells {}

proc new_cell {name master} {
  global block new_cells
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
  lappend new_cells $name
}

proc new_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc join_pin {net inst pin} {
  global block
  set iterm [[$block findInst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set touched_nets {}

# hreadyout forced high in reset
set hreadyout_net [[$block findBTerm hreadyout] getNet]
foreach iterm [$hreadyout_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_buffer [[$iterm getInst] getName]
  }
}
set accepting_net [[[$block findInst $output_buffer] findITerm A] getNet]

set reset_net [[$block findBTerm hresetn] getNet]
set input_buffer [[lindex [$reset_net getITerms] 0] getInst]
set reset_low_net ""
foreach iterm [[[$input_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set reset_low_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$reset_low_net eq ""} {
  error "no inverter on the hresetn input buffer's net"
}
puts "ECO: hreadyout buffer $output_buffer, accepting net [$accepting_net getName], NOT hresetn net [$reset_low_net getName]"

new_cell eco_hreadyout_reset OR2x2_ASAP7_75t_L
new_net eco_hreadyout_drive
join_pin [$accepting_net getName] eco_hreadyout_reset A
join_pin [$reset_low_net getName] eco_hreadyout_reset B
join_pin eco_hreadyout_drive eco_hreadyout_reset Y
join_pin eco_hreadyout_drive $output_buffer A
place_beside eco_hreadyout_reset $output_buffer
lappend touched_nets [$accepting_net getName] [$reset_low_net getName] eco_hreadyout_drive

# Second hold flop ignored while the slave is in reset
# One AND gate forms NOT early AND NOT early_held for accepting and the
# start of a held transfer. An OR with NOT hrst_n on its early_held input
# lets accepting pass a leftover early_held while the slave's reset is
# asserted; with hrst_n high nothing changes. NOT hrst_n is the output of
# the scan-mode reset mux, the cell that reads NOT hresetn and the
# synchronizer's second stage.
set early_low_net [[[$block findInst {u_ahb.early$_SDFF_PP0_}] findITerm QN] getNet]
set held_low_net [[[$block findInst {u_ahb.early_held$_SDFF_PP0_}] findITerm QN] getNet]
set hold_gate ""
foreach iterm [$held_low_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $early_low_net} {
      set hold_gate [[$iterm getInst] getName]
      set hold_pin [[$iterm getMTerm] getName]
    }
  }
}
set stage_low_net [[[$block findInst {u_hrst_sync.stages[1]$_DFF_PN0_}] findITerm QN] getNet]
set reset_active_net ""
foreach iterm [$stage_low_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $reset_low_net} {
      set reset_active_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$hold_gate eq "" || $reset_active_net eq ""} {
  error "no gate of NOT early and NOT early_held, or no NOT hrst_n"
}
puts "ECO: hold gate $hold_gate pin $hold_pin, NOT hrst_n net [$reset_active_net getName]"

new_cell eco_early_held_reset OR2x2_ASAP7_75t_L
new_net eco_early_held_low
join_pin [$held_low_net getName] eco_early_held_reset A
join_pin [$reset_active_net getName] eco_early_held_reset B
join_pin eco_early_held_low eco_early_held_reset Y
join_pin eco_early_held_low $hold_gate $hold_pin
place_beside eco_early_held_reset $hold_gate
lappend touched_nets [$held_low_net getName] [$reset_active_net getName] eco_early_held_low

# Second register for the candidate's error and tag
# Each candidate register gets a new scan flop ahead of it, on the same
# clock net and scan enable, and the new flop takes its place in the scan
# chain. The flops have only QN, so an inverter restores the polarity.
foreach field {error tag} width {16 12} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set candidate [$block findInst [format {u_align.candidate_%s\[%d\]$_DFF_P_} $field $bit]]
    if {$candidate eq "NULL"} {
      error "no register u_align.candidate_$field\[$bit\]"
    }
    set selected [format {u_align.selected_%s\[%d\]$_DFF_P_} $field $bit]
    set inverter eco_selected_${field}_${bit}_inv
    set selected_net eco_selected_${field}_${bit}_low
    set candidate_net eco_selected_${field}_${bit}
    set choice_net [[$candidate findITerm D] getNet]
    set scan_net [[$candidate findITerm SI] getNet]
    set clock_net [[$candidate findITerm CLK] getNet]
    set enable_net [[$candidate findITerm SE] getNet]

    new_cell $selected SDFHx1_ASAP7_75t_R
    new_cell $inverter INVx1_ASAP7_75t_L
    new_net $selected_net
    new_net $candidate_net
    join_pin [$choice_net getName] $selected D
    join_pin [$clock_net getName] $selected CLK
    join_pin [$enable_net getName] $selected SE
    join_pin [$scan_net getName] $selected SI
    join_pin $selected_net $selected QN
    join_pin $selected_net $inverter A
    join_pin $candidate_net $inverter Y
    join_pin $candidate_net [$candidate getName] D
    join_pin $selected_net [$candidate getName] SI
    place_beside $selected [$candidate getName]
    place_beside $inverter [$candidate getName]
    lappend touched_nets [$choice_net getName] [$scan_net getName] [$clock_net getName] [$enable_net getName] \
      $selected_net $candidate_net
  }
}

set out [open $reports/removed_fill.txt w]
puts $out [join [lsort $removed_fill] "\n"]
close $out
puts "ECO: [llength $new_cells] cells added, [llength $removed_fill] fill cells taken out,\
  [llength [lsort -unique $touched_nets]] nets touched"

# New cells legalized, all others locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

# Routes of the touched nets
foreach net_name [lsort -unique $touched_nets] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill and supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT_DB)
