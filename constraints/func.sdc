set cde_sdc_dir [file dirname [file normalize [info script]]]
set cde_mode func

# CLOCKS
# core_clk: 1.0 GHz, on its port.
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb_clk: 250 MHz, on its port; asynchronous to core_clk. It reaches the APB domain through
# cde_clock_mux, whose select scan_mode is 0 in this mode (case analysis below).
create_clock -name apb_clk -period 4000 -waveform {0 2000} [get_ports apb_clk]
set_clock_uncertainty -setup 120 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Ideal clocks before the tree, propagated once a flow sets ::clock_tree_built after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_mode is a static test-mode pin, tied 0 on the board in functional use: cde_clock_mux then
# takes apb_clk for the APB domain and the clock gates' test enables follow scan_en alone.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held 0 in functional use (the inserted scan flops capture their functional D); this also
# keeps the shift paths, which link registers of both clocks, out of functional timing. They are
# timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# SHARED PIECES
source [file join $cde_sdc_dir ocv.sdc]
source [file join $cde_sdc_dir ports.sdc]
source [file join $cde_sdc_dir crossings.sdc]
