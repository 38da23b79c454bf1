# INTERFACE CLOCKS
# The APB domain runs on apb_clk in func and on core_clk (through cde_clock_mux) in shift.
# The tap budget is 65% of the period in func, and the 1.0 GHz grade's 650 ps in the test modes.
if {$cde_mode eq "func"} {
  set cde_core_period $cde_grade_period
  set cde_tap_delay $cde_grade_tap_delay
  set cde_apb_clock apb_clk
} else {
  set cde_core_period 4000
  set cde_tap_delay 650
  set cde_apb_clock core_clk
}

# DRIVERS AND LOADS
# Every input, clocks included, is driven by a BUFx4 outside; every output drives 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# REFERENCE ARRIVAL
# Budgets count from the mean clock arrival at the registers, which the sign-off helper gives.
source /opt/signoff/sdc.tcl
set cde_core_outside [at_mean_arrival core_clk]
set cde_apb_outside [at_mean_arrival $cde_apb_clock]

# EQUALIZER TAP INTERFACE (CORE_CLK)
# tap_data, tap_valid, tap_sof and freeze in, tap_req out: 65% of the period outside.
set cde_tap_inputs [get_ports {tap_data[*] tap_valid tap_sof freeze}]
set_input_delay {*}$cde_core_outside -max $cde_tap_delay $cde_tap_inputs
set_input_delay {*}$cde_core_outside -min 0 $cde_tap_inputs
set_output_delay {*}$cde_core_outside -max $cde_tap_delay [get_ports tap_req]
set_output_delay {*}$cde_core_outside -min 0 [get_ports tap_req]

# APB INTERFACE (APB DOMAIN CLOCK)
# 1.8 ns outside, in and out.
set cde_apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set cde_apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$cde_apb_outside -max 1800 $cde_apb_inputs
set_input_delay {*}$cde_apb_outside -min 0 $cde_apb_inputs
set_output_delay {*}$cde_apb_outside -max 1800 $cde_apb_outputs
set_output_delay {*}$cde_apb_outside -min 0 $cde_apb_outputs

# INTERRUPT (APB DOMAIN CLOCK)
# irq leaves the APB domain's register; 2.0 ns outside.
set_output_delay {*}$cde_apb_outside -max 2000 [get_ports irq]
set_output_delay {*}$cde_apb_outside -min 0 [get_ports irq]

# SCAN INTERFACE (CORE_CLK)
# 40% of the core_clk period outside, in and out. scan_mode and scan_en also stand under case
# analysis in each mode file; their delays keep the budget stated for the test equipment.
set cde_scan_budget [expr {0.4 * $cde_core_period}]
set cde_scan_inputs [get_ports {scan_in[*] scan_mode scan_en}]
set_input_delay {*}$cde_core_outside -max $cde_scan_budget $cde_scan_inputs
set_input_delay {*}$cde_core_outside -min 0 $cde_scan_inputs
set_output_delay {*}$cde_core_outside -max $cde_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$cde_core_outside -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# core_rst_n and apb_rst_n are asynchronous at the port. Each reaches only the asynchronous
# clears of the two first flops of its cde_reset_sync, which assert at once and release through
# that two-flop chain, so no clock edge relation holds at the port. The bound keeps the
# assertion within 1 ns of the pin at either grade, clock latency left out.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# The release is resynchronised by cde_reset_sync, so a removal (hold) check against either clock
# has no meaning for these asynchronous inputs.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
