set cde_sdc_dir [file dirname [file normalize [info script]]]
set cde_mode capture

# CLOCKS
# core_clk: the scan capture clock, at the 250 MHz of the shift, on its port.
create_clock -name core_clk -period 4000 -waveform {0 2000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ideal clocks before the tree, propagated once a flow sets ::clock_tree_built after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_mode is static 1 in test: cde_clock_mux passes core_clk to the APB domain and apb_clk is
# cut off, so apb_clk is no clock here and the APB and core domains capture on one clock.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is 0 for the capture edge: each scan flop takes its functional D, and the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# SHARED PIECES
# crossings.sdc is not read. Its bounds and dropped hold checks belong to the two asynchronous
# clocks of func, and here both sides of each crossing run on core_clk, so every such path is
# timed as an ordinary single-cycle path, hold included.
source [file join $cde_sdc_dir ocv.sdc]
source [file join $cde_sdc_dir ports.sdc]
