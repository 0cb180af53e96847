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
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
