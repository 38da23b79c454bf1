source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_scenes 12_eco $timing_modes $timing_corners

# FILL
# Decap cells first, largest first, then FILLER cells in the gaps of one to three sites that no
# decap fits. Both go in after routing: a FILLER carries only the rails, and a decap's own M1
# lies inside it, while signal wires start on M2.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# DATABASE, LAYOUT AND NETLIST
# These are written ahead of the last extraction, which would drop the router's patches.
save_stage 13_final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $decap_cells $filler_cells] $build_dir/final.v

# PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
set main_mode [lindex $timing_modes 0]
write_sdc -mode $main_mode $build_dir/final.sdc

# The views are written from a copy without the outside drivers, which the timing model would
# otherwise count into every arc of a port.
set source [open $build_dir/final.sdc]
set lines [split [read $source] "\n"]
close $source
set copy [open $build_dir/final_views.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy

# REPORTS
report_scenes 13_final
report_stage_timing 13_final
check_placed_design 13_final
