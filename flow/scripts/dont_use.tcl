# The floorplan's timing repair runs before the stock flow bars any cell
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the place-and-route tool itself, which the database keeps
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
  source $::env(TOOL_SETTINGS_TCL)
}
