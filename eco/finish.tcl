source [file join [file dirname [info script]] .. flow common.tcl]

# DATABASE
# The spliced DEF is the layout. dont_touch and the properties come back from the list that
# the change step wrote.
read_lefs
read_def $build_dir/final.def
set block [ord::get_db_block]
proc inst_dont_touch {name} {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
proc net_dont_touch {name} {
  [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
proc inst_property {name type property value} {
  odb::db${type}Property_create [[ord::get_db_block] findInst $name] $property $value
}
proc block_property {type name value} {
  odb::db${type}Property_create [ord::get_db_block] $name $value
}
source $build_dir/attributes.tcl
save_stage 13_final
write_verilog -remove_cells [concat $decap_cells $filler_cells] $build_dir/final.v

# The parasitics and constraints follow in a session of their own (eco/finish_timing.tcl).
