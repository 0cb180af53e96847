# greenfinch_dpc ports at the two ends of the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set spine_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set field_width $::env(PIN_FIELD_WIDTH)
set spine_left [expr {$spine_middle - $field_width / 2}]
set spine_right [expr {$spine_middle + $field_width / 2}]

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
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Ports spread evenly over a stretch of the north or south edge, alternating
# between M5 and M7 so that neighbours on one layer leave a track free
proc place_row {block groups y from to} {
  set ports {}
  foreach group $groups {
    lappend ports {*}[bus_bits $block $group]
  }
  set pitch [expr {($to - $from) / [llength $ports]}]
  set slot 0
  foreach port $ports {
    set x [expr {$from + ($slot + 0.5) * $pitch}]
    if {$slot % 2 == 0} {
      place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer M7 -location [list $x $y] -pin_size {0.032 0.384} -force_to_die_boundary
    }
    incr slot
  }
  return [llength $ports]
}

# North end
# The clock enters at the middle of the spine, where its trunk runs down.
# The AHB slave, its crossing and the scan ports take the west half, the
# upconverter's codes the east half.
set placed 0
incr placed [place_row $block {
  hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready
  hrdata hreadyout hresp scan_en scan_mode scan_in scan_out
} $die_top $spine_left [expr {$spine_middle - 0.5}]]
place_pin -pin_name clk -layer M7 -location [list $spine_middle $die_top] -pin_size {0.032 0.384} -force_to_die_boundary
incr placed
incr placed [place_row $block {rst_n in_valid in_code} $die_top [expr {$spine_middle + 0.5}] $spine_right]

# South end: corrected codes to the DAC, loopback from the receiver
incr placed [place_row $block {out_valid out_code} $die_bottom $spine_left [expr {$spine_middle - 0.5}]]
incr placed [place_row $block {lb_valid lb_phase lb_tag lb_error} $die_bottom [expr {$spine_middle + 0.5}] $spine_right]

if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, of which $placed are placed"
}
