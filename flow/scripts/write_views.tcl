# Abstract views of a routed block for the level above, one corner a session
# because a session with several corners mixes them into each view.
# VIEW_LIBS, VIEW_DB, VIEW_SDC and VIEW_LIB from the environment; VIEW_LEF too
# for the session that writes the LEF.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The tree is built, so port delays follow it
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef $spef

set name [[ord::get_db_block] getName]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
