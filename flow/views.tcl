source [file dirname [info script]]/common.tcl

# One corner a session: with two loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $thread_count
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $build_dir/13_final.odb
read_sdc $build_dir/final_views.sdc
read_spef $build_dir/final.spef

# TIMING MODEL
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
if {$corner eq [lindex $timing_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  write_verilog -remove_cells $filler_cells $view_dir/$top.v
  file copy -force $build_dir/final.spef $view_dir/$top.spef
  file copy -force $build_dir/final_views.sdc $view_dir/$top.sdc
}
