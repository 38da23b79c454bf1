# Registers are named flat (unit.sub.reg$tag), as in the layout. Synthesis reads this file with the
# units kept as modules, where the same register is unit/sub/reg. A pattern that finds nothing is an
# error, so that no exception can lose its -from or -to and widen into a blanket one.
proc cde_cells {args} {
  set found {}
  foreach pattern $args {
    set hits [get_cells -quiet $pattern]
    if {![llength $hits]} { set hits [get_cells -quiet [string map {. /} $pattern]] }
    if {![llength $hits]} { error "crossings.sdc: no register is named $pattern" }
    set found [concat $found $hits]
  }
  return $found
}

# APB_CLK TO CORE_CLK
# The APB handshake between core_clk and apb_clk exists in func only. Each crossing is bounded by
# set_max_delay -ignore_clock_latency at one core_clk period, and only its hold check is dropped.
# That bound keeps a synchronised bit's skew against the words it qualifies under one period of
# either clock, and a held word is stable for at least two destination edges before it is read.
# Request of the APB four-phase handshake (cde_apb's req_q, a level held until the acknowledge)
# into the first stage of cde_ctrl's synchroniser.
set_max_delay $cde_core_period -ignore_clock_latency -from [cde_cells {u_apb.req_q$*}] -to [cde_cells {u_ctrl.u_request_sync.stage1_q$*}]
# The synchroniser resamples the level, so there is no hold relation across the two clocks.
set_false_path -hold -from [cde_cells {u_apb.req_q$*}] -to [cde_cells {u_ctrl.u_request_sync.stage1_q$*}]

# Address, write flag, write data and strobes, held by the bridge from the start of a request until
# the next, into the access registers that cde_ctrl loads on the synchronised request edge.
set_max_delay $cde_core_period -ignore_clock_latency -from [cde_cells {u_apb.req_address*} {u_apb.req_write*} {u_apb.req_strobe*}] -to [cde_cells {u_ctrl.access_*}]
# Held words change only while the core does not load them, an APB reset included, since they have
# no reset: no hold relation across the clocks.
set_false_path -hold -from [cde_cells {u_apb.req_address*} {u_apb.req_write*} {u_apb.req_strobe*}] -to [cde_cells {u_ctrl.access_*}]

# CORE_CLK TO APB_CLK
# Acknowledge of the handshake (cde_ctrl's ack_q, a level held until the request falls) into the
# first stage of cde_apb's synchroniser.
set_max_delay $cde_core_period -ignore_clock_latency -from [cde_cells {u_ctrl.ack_q$*}] -to [cde_cells {u_apb.u_ack_sync.stage1_q$*}]
# The synchroniser resamples the level, so there is no hold relation across the two clocks.
set_false_path -hold -from [cde_cells {u_ctrl.ack_q$*}] -to [cde_cells {u_apb.u_ack_sync.stage1_q$*}]

# Read data and error, held by the core from the rise of the acknowledge until the next request is
# performed, into the registers that cde_apb loads when the synchronised acknowledge finishes the
# request.
set_max_delay $cde_core_period -ignore_clock_latency -from [cde_cells {u_ctrl.ack_read_data*} {u_ctrl.error_q$*}] -to [cde_cells {u_apb.prdata_q*} {u_apb.pslverr_q$*}]
# Held words change only while the bridge does not load them, a core reset included, since they have
# no reset: no hold relation across the clocks.
set_false_path -hold -from [cde_cells {u_ctrl.ack_read_data*} {u_ctrl.error_q$*}] -to [cde_cells {u_apb.prdata_q*} {u_apb.pslverr_q$*}]

# Run-end toggle (cde_ctrl's done_toggle_q, which changes once a run) into the first stage of
# cde_apb's toggle synchroniser, whose change sets irq.
set_max_delay $cde_core_period -ignore_clock_latency -from [cde_cells {u_ctrl.done_toggle_q$*}] -to [cde_cells {u_apb.u_done_sync.stage1_q$*}]
# The synchroniser resamples the level, so there is no hold relation across the two clocks.
set_false_path -hold -from [cde_cells {u_ctrl.done_toggle_q$*}] -to [cde_cells {u_apb.u_done_sync.stage1_q$*}]

# The core's reset status (u_core_reset's rst_q, released 16 core_clk cycles late) into the first
# stage of cde_apb's synchroniser, which has no reset.
set_max_delay $cde_core_period -ignore_clock_latency -from [cde_cells {u_core_reset.rst_q$*}] -to [cde_cells {u_apb.u_core_reset_sync.stage1_q$*}]
# The synchroniser resamples the level, so there is no hold relation across the two clocks.
set_false_path -hold -from [cde_cells {u_core_reset.rst_q$*}] -to [cde_cells {u_apb.u_core_reset_sync.stage1_q$*}]

# SCAN LINKS BETWEEN THE DOMAINS
# The APB domain's flops stand in one segment of a chain, so two scan links join them to core_clk
# flops. In func scan_en holds every scan input off, and the links are bounded like the crossings
# above, with no hold check; shift.sdc times them on one clock. Until the chains are stitched
# no scan input is driven, and there is no link to bound.
# The flop that drives a scan input, back through the one-input buffers and delay cells of the link
proc cde_link_start {pin} {
  for {set step 0} {$step < 16} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return $cell
    }
  }
  return {}
}

proc cde_domain_links {apb_inward} {
  set apb_cells [get_cells -quiet {u_apb.* u_apb_reset.*}]
  set links {}
  foreach scan_input [get_pins -quiet */SI] {
    set cell [get_cells -of_objects $scan_input]
    set in_apb [expr {[lsearch -exact $apb_cells $cell] >= 0}]
    if {$in_apb != $apb_inward} {
      continue
    }
    set start_cell [cde_link_start $scan_input]
    if {[llength $start_cell] && ([lsearch -exact $apb_cells $start_cell] >= 0) != $in_apb} {
      lappend links [list $start_cell $scan_input]
    }
  }
  return $links
}
foreach cde_link [concat [cde_domain_links 1] [cde_domain_links 0]] {
  # A scan link across the two clocks, bounded at one core_clk period.
  set_max_delay $cde_core_period -ignore_clock_latency -from [lindex $cde_link 0] -to [lindex $cde_link 1]
  # Its scan input is held off in func, so no hold relation holds across the clocks.
  set_false_path -hold -from [lindex $cde_link 0] -to [lindex $cde_link 1]
}
