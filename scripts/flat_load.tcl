# Both levels read flat into OpenSTA at one corner: the partition's and the
# top's routed netlists, each level's extracted parasitics (the partition's
# once for every instance), and the mode's top constraints.
#
# FLAT_CORNER (SS or FF), FLAT_SDC, FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF, FLAT_BLOCK (the partition's module),
# FLAT_MACRO_LIBS and FLOW_HOME come from the environment. A {corner} in a
# parasitics path stands for FLAT_CORNER, as in the sign-off's SS.spef and
# FF.spef.

set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source [file join [file dirname [info script]] flat_liberty.tcl]

# Libraries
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

# Netlists, partition first so that the top links its module and not a view.
# The top's module is the one that its netlist defines, since the sign-off
# writes it as final.v.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set channel [open $::env(FLAT_TOP_NETLIST)]
set top ""
while {$top eq "" && [gets $channel line] >= 0} {
  regexp {^\s*module\s+([^\s(]+)} $line -> top
}
close $channel
if {$top eq ""} {
  error "flat_load: no module in $::env(FLAT_TOP_NETLIST)"
}
link_design $top

# Parasitics
read_spef [string map [list "{corner}" $corner] $::env(FLAT_TOP_SPEF)]
set partitions [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {![llength $partitions]} {
  error "flat_load: no instance of $::env(FLAT_BLOCK) in the top"
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] [string map [list "{corner}" $corner] $::env(FLAT_BLOCK_SPEF)]
}

# Constraints, read with the tree built so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only, so they get the same 10%
# derate as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
