# Both levels read flat into OpenSTA at one corner: the partition's and the
# top's routed netlists, each level's extracted parasitics (the partition's
# once for every instance), and the mode's top constraints.
#
# FLAT_CORNER (SS or FF), FLAT_SDC, FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF, FLAT_BLOCK (the partition's module),
# FLAT_MACRO_LIBS and FLOW_HOME come from the environment.

set corner $::env(FLAT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
foreach vt {RVT LVT SLVT} {
  foreach name [list SEQ_${vt}_${corner}_nldm_220123.lib INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# Netlists, partition first so that the top links its module and not a view
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design [file rootname [file tail $::env(FLAT_TOP_NETLIST)]]

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {![llength $partitions]} {
  error "flat_load: no instance of $::env(FLAT_BLOCK) in the top"
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(FLAT_BLOCK_SPEF)
}

# Constraints, read with the tree built so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only, so they get the same 10%
# derate as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
