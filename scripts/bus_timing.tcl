# Flat setup and hold through the spine's buses at one mode and corner,
# printed as BUS, CROSS, CLOCK, MEAN and ENDPOINT lines. BUS_SPEC names the
# hop list that scripts/bus_plan.py wrote from the routed DEFs.
source [file join [file dirname [info script]] flat_load.tcl]
source $::env(BUS_SPEC)

proc objects {kind names} {
  switch $kind {
    cells { return [get_cells $names] }
    pins { return [get_pins $names] }
    ports { return [get_ports $names] }
  }
  error "bus_timing: unknown object kind $kind"
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

# Worst path of each hop
set missing 0
foreach hop $hops {
  lassign $hop key from through to block checks
  foreach check $checks {
    set query [list find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $from]} {
      lappend query -from [objects {*}$from]
    }
    if {[llength $through]} {
      lappend query -through [objects {*}$through]
    }
    if {[llength $to]} {
      lappend query -to [objects {*}$to]
    }
    set found [{*}$query]
    if {![llength $found]} {
      puts "NOPATH $key $check"
      incr missing
      continue
    }
    set worst [lindex $found 0]
    puts [format "BUS %s %s %.2f %s %s" $key $check [get_property $worst slack] \
      [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]]

    # Arrival where the path crosses into or out of the partition: the net
    # that crosses the boundary is charged to the side that drives it.
    if {$block eq ""} continue
    set points [get_property $worst points]
    set inside [lmap point $points {string match "$block/*" [get_full_name [get_property $point pin]]}]
    set first [lsearch $inside 1]
    if {$first < 0} {
      error "bus_timing: the worst $check path of $key never enters $block"
    }
    if {$first > 0} {
      set crossing [lindex $points $first]
      set driver [lindex $points [expr {$first - 1}]]
    } else {
      set last [lsearch -start $first $inside 0]
      if {$last < 0} {
        error "bus_timing: the worst $check path of $key never leaves $block"
      }
      set crossing [lindex $points $last]
      set driver [lindex $points [expr {$last - 1}]]
    }
    set driver_cell [get_property [[get_property $driver pin] instance] ref_name]
    puts [format "CROSS %s %s %.2f %s" $key $check [get_property $crossing arrival] $driver_cell]
  }
}

# Clock arrival at each partition's clock pin and the mean over its
# registers, midway between early and late as the port budgets count it.
# Macros are left out, as the sign-off does.
set macro_cells {}
foreach lib [get_libs *] {
  if {[get_property $lib filename] in $::env(FLAT_MACRO_LIBS)} {
    foreach cell [get_lib_cells [get_name $lib]/*] {
      lappend macro_cells [get_name $cell]
    }
  }
}
set clock [get_clocks $::env(FLAT_CLOCK)]
set partition_names [lmap cell $partitions {get_full_name $cell}]
set sinks [dict create]
set spine {}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {[get_property [$pin instance] ref_name] in $macro_cells} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # A register that the mode's case analysis cuts off the clock has no arrival
  if {abs($early) > 1e9 || abs($late) > 1e9} continue
  if {$instance in $partition_names} {
    dict lappend sinks $instance [expr {($early + $late) / 2.0}]
  } else {
    lappend spine [expr {($early + $late) / 2.0}]
  }
}
foreach instance $partition_names {
  if {![dict exists $sinks $instance]} {
    error "bus_timing: no register of $instance on [get_name $clock]"
  }
  set times [dict get $sinks $instance]
  set first_late ""
  set first_early ""
  foreach pin [get_pins -of_objects [get_nets $instance/[get_name $clock]]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set late [get_property $pin arrival_max_rise]
    if {$first_late eq "" || $late < $first_late} {
      set first_late $late
      set first_early [get_property $pin arrival_min_rise]
    }
  }
  if {$first_late eq ""} {
    error "bus_timing: no clock arrival inside $instance"
  }
  puts [format "CLOCK %s %.2f %.2f %.2f %d" $instance $first_late $first_early \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# The reference of the top's port delays in this flat session, over every
# register, and the mean over the spine's registers alone, from which the
# sign-off counts when the partitions are abstract
puts [format "MEAN %.2f %.2f" [mean_clock_arrival [get_name $clock]] [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]]

# Endpoints named by the sign-off's report, for the comparison
foreach {name check} $endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts "ENDPOINT $name $check none"
    continue
  }
  # A pin that no clock reaches in this session has an infinite slack
  set slack [get_property $pin slack_$check]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "ENDPOINT $name $check untimed"
    continue
  }
  puts [format "ENDPOINT %s %s %.2f" $name $check $slack]
}

puts "END $missing"
