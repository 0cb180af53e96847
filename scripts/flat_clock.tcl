# Flat clock arrival at every flop and macro clock pin of one clock, printed
# as FLAT lines; FLAT_CLOCK names the clock and FLAT_BLOCK the partition.
source [file join [file dirname [info script]] flat_load.tcl]

set clock [get_clocks $::env(FLAT_CLOCK)]
set head "([get_name $clock] ^) r "

# Late arrival at a clock pin, derate included
proc late_arrival {pin} {
  global head
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

# Sinks: register clock pins, SRAM clock pins included
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set late [late_arrival $pin]
  if {$late ne ""} {
    dict set sinks [get_full_name $pin] $late
  }
}
if {![dict size $sinks]} {
  error "flat_clock: no sinks on [get_name $clock]"
}
set arrivals [dict values $sinks]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "FLAT sinks count %d insertion %.1f skew %.1f" [dict size $sinks] $latest [expr {$latest - $earliest}]]

# Partition clock pins and the spine's sinks against the partitions' sinks
set pins {}
set inside {}
set spine {}
set names {}
foreach instance [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {
  set name [get_full_name $instance]
  lappend names $name
  set first ""
  foreach pin [get_pins -of_objects [get_nets $name/clk]] {
    if {[get_property [$pin instance] is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set late [late_arrival $pin]
    if {$late ne "" && ($first eq "" || $late < $first)} {
      set first $late
    }
  }
  if {$first eq ""} {
    error "flat_clock: no clock arrival inside $name"
  }
  lappend pins $first
}
dict for {pin late} $sinks {
  if {[lindex [split $pin /] 0] in $names} {
    lappend inside $late
  } else {
    lappend spine $late
  }
}
set mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
set spine_offset [expr {max([tcl::mathfunc::max {*}$spine] - $mean, $mean - [tcl::mathfunc::min {*}$spine])}]
puts [format "FLAT partition_pins latest %.1f spread %.1f" [tcl::mathfunc::max {*}$pins] \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
puts [format "FLAT partition_sinks mean %.1f spine_offset %.1f" $mean $spine_offset]

# Earliest and latest sinks outside the partitions, for the record
set order [lsort -real -stride 2 -index 1 [concat {*}[dict filter $sinks script {pin late} {expr {[lindex [split $pin /] 0] ni $names}}]]]
puts [format "earliest spine sink %s %.1f" [lindex $order 0] [lindex $order 1]]
puts [format "latest spine sink %s %.1f" [lindex $order end-1] [lindex $order end]]
