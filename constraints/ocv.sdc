# 5% early and late on every cell and net, clock and data paths alike.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs (fakeram7_64x256 in the base, fakeram7_256x256 in the 4,096-point derivative) have a
# typical view only, which serves every corner: 10% early and late. An empty list would derate
# every cell, so a missing SRAM library stops here.
set cde_sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_256x256}]
if {![llength $cde_sram_cells]} {
  error "ocv.sdc: no SRAM library cell is loaded"
}
set_timing_derate -early 0.90 -cell_delay $cde_sram_cells
set_timing_derate -late 1.10 -cell_delay $cde_sram_cells
