# Flat clock arrival at the port registers of each interface, printed as
# PORT lines. PORT_GROUPS holds, for each interface, its name, its clock and
# its ports: "upconverter clk {in_code* in_valid} ...".
source [file join [file dirname [info script]] flat_load.tcl]

# Late arrival at a clock pin, derate included
proc late_arrival {pin clock} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Clock pins of every register, by instance
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Registers that take a port's data, or launch it, found as the ends of one
# path to each of their pins
proc port_registers {ports} {
  global clock_pins
  set found {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend found [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} continue
      lappend found [get_full_name $cell]
    }
  }
  set pins {}
  foreach cell [lsort -unique $found] {
    if {[dict exists $clock_pins $cell]} {
      lappend pins {*}[dict get $clock_pins $cell]
    }
  }
  return $pins
}

foreach {group clock_name ports} $::env(PORT_GROUPS) {
  set clock [get_clocks $clock_name]
  set arrivals {}
  foreach pin [port_registers $ports] {
    set late [late_arrival $pin $clock]
    if {$late ne ""} {
      lappend arrivals [list [get_full_name $pin] $late]
    }
  }
  if {![llength $arrivals]} {
    error "port_clock: no registers with a $clock_name arrival behind $ports"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]
  puts [format "PORT %s clock %s registers %d mean %.1f earliest %.1f latest %.1f" $group $clock_name \
    [llength $arrivals] $mean [lindex $arrivals 0 1] [lindex $arrivals end 1]]
  puts [format "earliest %s %.1f, latest %s %.1f" {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}
