source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_scenes 11_routed $timing_modes $timing_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
report_scenes 12_eco_before

# REPAIR ON EXTRACTED WIRES
# Every mode and corner is timed here, so hold that only the shift mode misses is mended too.
# Only endpoints that miss are touched, and their nets are routed again in place.
# Hold is repaired up to the flow's hold margin: the sign-off extraction has read a few ps
# less hold than this stage's (+1.7 ps at FF where this stage read +4.4 ps).
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set hold_floor [sta::time_ui_sta $hold_margin]
if {$setup_slack < 0 || $hold_slack < $hold_floor} {
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  if {[sta::worst_slack_cmd min] < $hold_floor} {
    repair_hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/12_eco.drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
}

save_stage 12_eco
