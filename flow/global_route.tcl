source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 9_clock_repaired $timing_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# ROUTE
# The router writes its congestion report only when it ends with overflow, so a report left by an
# earlier run is removed first.
file delete -force $report_dir/10_global_route.congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $report_dir/10_global_route.congestion.rpt -verbose
set route_text [utl::teeStringEnd]
set file [open $report_dir/10_global_route.route.rpt w]
puts $file $route_text
close $file

estimate_parasitics -global_routing
read_constraints
report_stage_timing 10_global_route_before_repair

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 10_global_route
report_stage_hold 10_global_route $timing_corners
check_placed_design 10_global_route
save_stage 10_global_route
