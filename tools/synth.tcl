# Synthesis of one level at the SS corner; tools.mk gives the arguments

set top ""
set sdc ""
set out ""
set macro_libs {}
set macro_lefs {}
set rtl {}
set choices ""
set like ""
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -top { set argv [lassign $argv top] }
    -sdc { set argv [lassign $argv sdc] }
    -out { set argv [lassign $argv out] }
    -choices { set argv [lassign $argv choices] }
    -like { set argv [lassign $argv like] }
    -macro {
      set argv [lassign $argv lib lef]
      lappend macro_libs $lib
      lappend macro_lefs $lef
    }
    -rtl {
      set rtl $argv
      set argv {}
    }
    default { error "synth.tcl: unknown option $option" }
  }
}
file mkdir $out $out/reports

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries
# The first file sets the time unit, so the ps sequential library leads. Flops
# and clock gates come in RVT only. Logic gets LVT, and SLVT for the paths
# that LVT can't close. Macros come last because their views are in ns.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# RVT buffers only so the SDC finds its port driver
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Barred cells
# Every flop must have a scan twin for the swap after the floorplan, so the
# Q-output and falling-edge flops are barred. The set/reset flop stays for
# the reset synchronizers, which are kept off the chains. Scan flops and
# clock gates come only from the swap and from the RTL's wrappers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* ICG*
  BUF*_75t_R INV*_75t_R CKINV*_75t_R HB*_75t_R
}

# SLVT is priced well above its default so that synthesis takes it only
# where LVT can't close a path
set_layout_estimate -figures {leak_price 0.3}

# Registers as written
# The sign-off check pairs registers with the RTL by name and value, so none
# may be merged, dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl
set_thread_count 8

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the clock
# tree must not shorten port paths here.
set_clock_latency 0 [all_clocks]

# An ECO's resynthesis builds its operators as the synthesis of the frozen
# RTL did (-like), so that unchanged logic keeps its structure and the
# routed netlist can be proved against it. -choices writes that record.
if {$like ne ""} {
  synthesize -effort high -stages $out/stages -like $like
} else {
  synthesize -effort high -stages $out/stages
}
if {$choices ne ""} {
  report_choices > $choices
}

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
write_netlist $out/$top.v
