source [file join [file dirname [info script]] .. flow common.tcl]

# TIMING OF THE ECO LAYOUT
# In a session of its own, as the flow's finish stage has it: every mode and corner on
# parasitics extracted from the routes before the constraints are read, so that the reference
# pins of the port budgets are chosen on the routed clock tree, as for the base layout.
set ::clock_tree_built 1
load_scenes 13_final $timing_modes $timing_corners
file copy -force $build_dir/13_final.spef $build_dir/final.spef
write_sdc -mode [lindex $timing_modes 0] $build_dir/final.sdc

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
report_stage_timing 13_final
