# The floorplan's timing repair runs before the stock flow bars any cell
set_dont_use $::env(DONT_USE_CELLS)
