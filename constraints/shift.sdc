set cde_sdc_dir [file dirname [file normalize [info script]]]
set cde_mode shift

# CLOCKS
# core_clk: the scan shift clock, 250 MHz, on its port.
create_clock -name core_clk -period 4000 -waveform {0 2000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ideal clocks before the tree, propagated once a flow sets ::clock_tree_built after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Every register, the APB domain's too, shifts on core_clk here, so apb_clk is no clock and there
# is no crossing. scan_mode is static 1 in test: cde_clock_mux passes core_clk to the APB domain and apb_clk is
# cut off, so the APB domain's registers shift on core_clk like the rest.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held 1 for the whole shift: each scan flop takes its scan input, and the clock gates'
# test enables hold every gated clock open.
set_case_analysis 1 [get_ports scan_en]

# SHARED PIECES
source [file join $cde_sdc_dir ocv.sdc]
source [file join $cde_sdc_dir ports.sdc]
