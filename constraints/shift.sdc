# PRIMULA-CDE, scan shift mode (shift).
# Units: ps and fF, those of the ASAP7 Liberty (read the standard cells before the SRAM's Liberty).
# In a flow, set ::clock_tree_built 1 after clock tree synthesis and read this file again.
#
# In shift scan_mode is 1 and scan_en is 1: cde_clock_mux clocks the APB domain from core_clk, so
# every register of the block, all 16 chains with them, runs on core_clk at 4.0 ns. apb_clk is not
# a clock in this mode and there is no crossing.

set cde_sdc_dir [file dirname [file normalize [info script]]]
set cde_mode shift

# ---------------------------------------------------------------- clocks
# core_clk: the scan shift clock, 250 MHz, on its port.
create_clock -name core_clk -period 4000 -waveform {0 2000} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ideal clocks before the tree, propagated after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# scan_mode is static 1 in test: cde_clock_mux passes core_clk to the APB domain and apb_clk is
# cut off, so the APB domain's registers shift on core_clk like the rest.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held 1 for the whole shift: each scan flop takes its scan input, and the clock gates'
# test enables hold every gated clock open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- shared pieces
source [file join $cde_sdc_dir ocv.sdc]
source [file join $cde_sdc_dir ports.sdc]
