source [file dirname [info script]]/common.tcl

set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $thread_count

# TIMING MODEL
# One corner a session: with two loaded, the fast view would take the slow clock-to-output.
# The model is written from the constraints without the outside drivers, which it would
# otherwise count into every arc of a port.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_db $build_dir/13_final.odb
  read_sdc $build_dir/final_views.sdc
  read_spef $build_dir/final.spef
  set top [[ord::get_db_block] getName]
  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
  exit
}

# CONSTRAINTS
# One session a grade, with the grade's period and tap budget in the environment. The driving
# cells lose their library, which names the slow corner and stops the file from reading at any
# other corner.
if {[info exists ::env(VIEW_SDC)]} {
  foreach file [liberty_files SS] {
    read_liberty $file
  }
  read_db $build_dir/13_final.odb
  set ::clock_tree_built 1
  read_constraints
  read_spef $build_dir/final.spef
  set written $::env(VIEW_SDC).written
  write_sdc $written
  set source [open $written]
  set lines [split [read $source] "\n"]
  close $source
  set copy [open $::env(VIEW_SDC) w]
  foreach line $lines {
    if {[string match set_driving_cell* $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $copy $line
  }
  close $copy
  file delete $written
  exit
}

# ABSTRACT AND NETLIST
read_db $build_dir/13_final.odb
set top [[ord::get_db_block] getName]
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
write_verilog -remove_cells [concat $decap_cells $filler_cells] $view_dir/$top.v

# PARASITICS
# A copy keeps the date of its source, which make would take for a stale view.
file copy -force $build_dir/final.spef $view_dir/$top.spef
file mtime $view_dir/$top.spef [clock seconds]
