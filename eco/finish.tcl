source [file join [file dirname [info script]] .. flow common.tcl]

# DATABASE
# The spliced DEF is the layout; dont_touch and the spare properties come back from the list
# that the patch step wrote.
read_lefs
read_def $build_dir/final.def
set block [ord::get_db_block]
proc inst_dont_touch {name} {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
proc net_dont_touch {name} {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
proc inst_property {name property value} {
  odb::dbStringProperty_create [[ord::get_db_block] findInst $name] $property $value
}
proc block_property {type name value} {
  odb::db${type}Property_create [ord::get_db_block] $name $value
}
source $build_dir/attributes.tcl
save_stage 13_final
write_verilog -remove_cells [concat $decap_cells $filler_cells] $build_dir/final.v

# PARASITICS AND CONSTRAINTS
foreach file [liberty_files SS] {
  read_liberty $file
}
set ::clock_tree_built 1
read_constraints
set_wire_values
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
write_sdc $build_dir/final.sdc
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
report_checks -path_delay max -group_path_count 3 > $report_dir/13_final.timing.rpt
puts "finish: [sta::format_time [sta::worst_slack_cmd max] 1] ps of setup slack at SS on the finish step's own extraction"
