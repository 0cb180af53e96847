# Gate on a placed database: constraints, macros and supplies
#
# Reads CHECK_DB with the platform's views and CHECK_SDC, and exits with 1
# on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or unplaced macro, or a supply pin on no net. CHECK_LIBS and
# CHECK_LEFS list the Liberty and LEF files (technology LEF first).

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set failures 0

# Constraints that match nothing
# A pattern that finds no object is only a warning to the timer, so the
# SDC is read through a wrapper that counts empty matches.
set empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_matches "COMMAND $args"
    }
    return $found
  }]
}
source /opt/signoff/sdc.tcl
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
foreach match $empty_matches {
  puts "CHECK FAIL constraint matches nothing: $match"
  incr failures
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
# Spare flops keep their clock pins on a tie cell until an ECO uses them,
# so they are left out of the unclocked list, and only they: a section
# whose every pin is a spare flop's clock is dropped, any other pin stays.
set kept {}
set section {}
set spare_clocks 0
proc flush_section {} {
  upvar kept kept section section
  if {[llength $section] > 1} {
    lappend kept {*}$section
  }
  set section {}
}
foreach line [split $setup_report "\n"] {
  if {![string match " *" $line]} {
    flush_section
    set section [list $line]
    if {![string match "*unclocked register/latch pins*" $line]} {
      lappend kept $line
      set section {}
    }
  } elseif {[llength $section] > 0 && [string match {spare_*/CLK} [string trim $line]]} {
    incr spare_clocks
  } elseif {[llength $section] > 0} {
    lappend section $line
  } else {
    lappend kept $line
  }
}
flush_section
if {$spare_clocks > 0} {
  puts "check_placed: $spare_clocks clock pins of spare flops are unclocked by design and not counted"
}
set setup_report [string trim [join $kept "\n"]]
if {$setup_report ne ""} {
  puts "CHECK FAIL timing setup:"
  puts $setup_report
  incr failures
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "CHECK FAIL macro $name is not placed"
    incr failures
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "CHECK FAIL macro $name lies outside the die"
    incr failures
  }
}
set legal [catch {check_placement -verbose} message]
if {$legal != 0} {
  puts "CHECK FAIL placement is not legal: $message"
  incr failures
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "CHECK FAIL $failures problems"
  exit 1
}
puts "CHECK PASS constraints, macros and supplies"
