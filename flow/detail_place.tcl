source [file dirname [info script]]/common.tcl

load_stage 5_scan_stitch
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells

# The pin bands only steer the global placer. The legalizer refuses partial blockages over the
# fixed taps, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The unit regions of the outline steer global placement alone, and go too.
foreach {region_name unit spans} $unit_regions {
  set block [ord::get_db_block]
  set unit_group [$block findGroup $region_name]
  set unit_region [$block findRegion $region_name]
  if {$unit_group eq "NULL" || $unit_region eq "NULL"} {
    error "no unit region $region_name in 5_scan_stitch"
  }
  foreach inst [$unit_group getInsts] {
    $unit_group removeInst $inst
  }
  odb::dbGroup_destroy $unit_group
  odb::dbRegion_destroy $unit_region
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_detail_place
check_placed_design 6_detail_place
save_stage 6_detail_place
write_def $build_dir/6_detail_place.def
write_verilog $build_dir/6_detail_place.v
