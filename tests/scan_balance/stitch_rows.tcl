# Places small_rows by hand and runs the stitch script on it, as the flow's
# hook after global placement does. CASE_DIR, STITCH_SCRIPT and NETLIST_OUT
# come from the caller, with the SCAN_ settings.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(CASE_DIR)/small_block.lef
read_verilog $::env(CASE_DIR)/small_rows.v
link_design small_rows
initialize_floorplan -die_area {0 0 40 36} -core_area {1 1 39 35} -site asap7sc7p5t

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place {block name x y {orient R0}} {
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Partitions in two rows, the east column mirrored
place $block u_block0 1 24
place $block u_block1 29 24 MY
place $block u_block2 1 6
place $block u_block3 29 6 MY

# Spine flops on a grid, the hclk flops at the north end
for {set index 0} {$index < 20} {incr index} {
  place $block "u_spine.q\[$index\]\$_DFF_P_" [expr {13 + 4 * ($index % 4)}] [expr {3 + 6 * ($index / 4)}]
}
place $block {u_ahb.q[0]$_DFF_P_} 14 33.5
place $block {u_ahb.q[1]$_DFF_P_} 18 33
place $block {u_sync.meta[0]$_DFF_P_} 24 31.5

# Port buffers and repeaters beside the ports
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    place $block [$inst getName] 20 34
  }
}

proc stitch_hook {} {
  source $::env(STITCH_SCRIPT)
}
stitch_hook
write_verilog $::env(NETLIST_OUT)
