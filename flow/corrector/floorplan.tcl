# corrector pin field on the east edge, the edge that faces the spine

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Port order from north to south
# The window bus arrives from the north end of the spine and the corrected
# code leaves towards the south end, so they take the two ends of the edge.
# The clock sits mid-edge, closest to the row station's clock branch.
set port_groups {
  win_valid win_code win_hist_we win_hist_addr
  coef_we coef_addr coef_data coef_swap
  hist_re hist_addr hist_valid hist_code hist_code_ok
  reg_req reg_we reg_addr reg_wdata
  clk rst_n
  reg_ack reg_err reg_rdata
  scan_en scan_mode scan_in scan_out
  cor_valid cor_code
}

# Bits of a bus stay together, least significant bit first
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set ports {}
foreach group $port_groups {
  set bits [bus_bits $block $group]
  if {![llength $bits]} {
    error "floorplan: no port $group"
  }
  lappend ports {*}$bits
}
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, of which [llength $ports] are in the pin order"
}

# Pin slots
# Pins alternate between M4 and M6, one pair every 0.576 um (twelve M4
# tracks), so neighbours on one layer leave room for a wire between them.
# The field is centred on the edge.
set pair_pitch 0.576
set pairs [expr {([llength $ports] + 1) / 2}]
set first_y [expr {($die_top - ($pairs - 1) * $pair_pitch - $pair_pitch / 2) / 2}]

set slot 0
foreach port $ports {
  set y [expr {$first_y + ($slot / 2) * $pair_pitch + ($slot % 2) * $pair_pitch / 2}]
  if {$slot % 2 == 0} {
    place_pin -pin_name $port -layer M4 -location [list $die_right $y] -pin_size {0.384 0.024} -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer M6 -location [list $die_right $y] -pin_size {0.384 0.032} -force_to_die_boundary
  }
  incr slot
}
