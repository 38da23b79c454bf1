source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 8_clock_tree $timing_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_constraints

# SETUP, THEN HOLD AT BOTH CORNERS
# The hold buffers that the repair adds are counted by their names, since the slew repair after
# it may add buffers of its own.
proc hold_buffer_count {} {
  return [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^hold[0-9]+$}]]
}

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_after_setup [llength [[ord::get_db_block] getInsts]]
set hold_before [hold_buffer_count]
repair_hold -hold_margin $hold_margin
set hold_cells [expr {[hold_buffer_count] - $hold_before}]
puts "Hold repair added $hold_cells hold buffers and [expr {[llength [[ord::get_db_block] getInsts]] - $cells_after_setup - $hold_cells}] other cells, setup repair [expr {$cells_after_setup - $cells_before}]"
odb::dbIntProperty_create [ord::get_db_block] flow_hold_cells $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 9_clock_repaired
report_stage_hold 9_clock_repaired $timing_corners
check_placed_design 9_clock_repaired
save_stage 9_clock_repaired
