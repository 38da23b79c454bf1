source [file dirname [info script]]/common.tcl

load_stage 6_detail_place
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells

# The tap port buffers and registers stay under their pins, where global placement put them:
# repair may size them but not move them, and the legalizer works around them. Left free, it
# moved the tap_sof register 9.5 um from its pin.
set port_band [[ord::get_db_block] findGroup tap_port_band]
if {$port_band eq "NULL"} {
  error "no tap port band in 6_detail_place"
}
foreach inst [$port_band getInsts] {
  $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
foreach inst [$port_band getInsts] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 7_placed
check_placed_design 7_placed
save_stage 7_placed
write_def $build_dir/7_placed.def

# CONGESTION ESTIMATE
utl::teeStringBegin
global_route -allow_congestion -verbose
set route_text [utl::teeStringEnd]
set file [open $report_dir/7_placed.congestion.rpt w]
puts $file $route_text
close $file
