# Abstract views of a placed block for the level above, one corner a session
# because a session with several corners mixes them into each view.
# VIEW_LIBS, VIEW_DB, VIEW_SDC and VIEW_LIB from the environment; VIEW_LEF too
# for the session that writes the LEF.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $name $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
