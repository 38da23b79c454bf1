source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 10_global_route $timing_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# ROUTE
detailed_route -output_drc $report_dir/11_routed.drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1

# CHECKS
# The kit's technology LEF has no antenna rules, so this count stays at zero.
set antenna_count [check_antennas -report_file $report_dir/11_routed.antenna.rpt]
puts "11_routed: $antenna_count antenna violations"
save_stage 11_routed
