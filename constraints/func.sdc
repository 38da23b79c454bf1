set cde_sdc_dir [file dirname [file normalize [info script]]]
set cde_mode func

# SPEED GRADE
# One layout is signed off at two grades. The caller sets the core_clk period and the tap budget
# outside the block, in ps: 1000 and 650 at 1.0 GHz, 909 and 591 at 1.1 GHz. Neither has a
# default, so that no stage or check falls back to the slower grade unnoticed.
set cde_grade_period $::env(CDE_CORE_PERIOD)
set cde_grade_tap_delay $::env(CDE_TAP_DELAY)

# CLOCKS
# core_clk at the grade's period, on its port.
create_clock -name core_clk -period $cde_grade_period -waveform [list 0 [expr {$cde_grade_period / 2.0}]] [get_ports core_clk]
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
