# Every failing setup endpoint at one corner, one BUDGET line each, for
# the speed grade's budget. BUDGET_LEVEL is flat (both levels, as the flat
# checks read them) or block (the partition alone, with its own SDC).

set level $::env(BUDGET_LEVEL)
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} elseif {$level eq "block"} {
  set corner $::env(FLAT_CORNER)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source [file join [file dirname [info script]] flat_liberty.tcl]
  foreach vt {RVT LVT SLVT} {
    read_sequential_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach name [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_BLOCK_NETLIST)
  link_design $::env(FLAT_BLOCK)
  read_spef [string map [list "{corner}" $corner] $::env(FLAT_BLOCK_SPEF)]
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} else {
  error "speed_budget: BUDGET_LEVEL is flat or block, not $level"
}

# Endpoints up to BUDGET_SLACK_MAX (ps) are listed, so that a class with
# no miss still shows its worst slack.
set slack_max [expr {[info exists ::env(BUDGET_SLACK_MAX)] ? $::env(BUDGET_SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "BUDGET [format %.1f [get_property $path slack]] $start $end"
}
puts "BUDGET_COUNT [llength $paths]"

report_checks -path_delay max -group_path_count 5 -digits 1
