# Flat setup and hold at one corner, printed as FLAT lines
source [file join [file dirname [info script]] flat_load.tcl]

foreach {check flag} {setup -max hold -min} {
  with_output_to_variable worst [list report_worst_slack $flag -digits 2]
  with_output_to_variable total [list report_tns $flag -digits 2]
  if {![regexp {(-?[0-9.]+)\s*$} $worst -> wns] || ![regexp {(-?[0-9.]+)\s*$} $total -> tns]} {
    error "flat_timing: no $check slack in \"$worst\" \"$total\""
  }
  puts "FLAT $check wns $wns tns $tns"
}

# Registers without a clock
# A register counts as clocked when its active edge reaches its clock pin
# from some clock. A clock that arrives with the other edge only (a gate
# that passes falling edges alone) times nothing, so that counts as none.
set active_edges {}
set unclocked {}
# A clock pin on a constant (a tied spare flop) shows no arc, and counts
# as unclocked. A master whose every clock pin shows none is an error.
set seen_masters {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  dict set seen_masters $master 1
  if {![dict exists $active_edges $master]} {
    with_output_to_variable arcs [list report_edges -from $pin]
    if {[regexp {Reg Clk to Q\n\s+([\^v]) ->} $arcs -> mark]
        || [regexp {(?:setup|hold)\n(?:\s+Condition[^\n]*\n)?\s+([\^v]) ->} $arcs -> mark]} {
      dict set active_edges $master $mark
    } else {
      lappend unclocked [get_full_name [get_cells -of_objects $pin]]
      continue
    }
  }
  with_output_to_variable arrivals [list report_arrival -digits 2 $pin]
  set clocked 0
  foreach {-> rise fall} [regexp -all -inline -line {^\(\S+ [\^v]\) r (\S+) f (\S+)$} $arrivals] {
    set arrival [expr {[dict get $active_edges $master] eq "^" ? $rise : $fall}]
    if {![string match *---* $arrival]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach master [dict keys $seen_masters] {
  if {![dict exists $active_edges $master]} {
    error "flat_timing: no clock arc from any register of $master"
  }
}
puts "FLAT unclocked [llength $unclocked]"
foreach register $unclocked {
  puts "UNCLOCKED $register"
}

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
