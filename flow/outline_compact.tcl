# The compact outline: the same netlist, SRAMs, stacks, pins and grid as the standard outline, on
# the slot of 32,400 um2 that the dual-channel DSP reserves, timed at the 1.0 GHz grade. The
# figures are derived in doc/floorplan.rst, section The compact outline. flow/settings.tcl reads
# this file after its own values, so only what differs stands here.

# FLOORPLAN
set core_width_fixed 250.02              ;# 4,630 sites, for a die of 254.34 x 127.17 um (32,344 um2)
set core_height_fixed 122.85             ;# 455 rows
set core_utilization 0.683               ;# the compact's starting utilization, for the floorplan check
set edge_width_min lane                  ;# derived from the largest lane's area (CR-01)

set pin_band_density 35                  ;# in percent: room for the escapes at the narrower pin edges

# PLACEMENT
set place_density 0.72                   ;# the routed cells fill about 53% of the free rows
set placed_utilization_max 0.72          ;# 68.3% at the start and about 1.5 points of growth (CR-02)

# The fit and the capture write path stand in the south band from the start (CR-05). The
# capture write path takes the band under the capture stack's pin edge, in front of the
# SRAMs' write data pins, and the fit the rest of the band, but for 6 um at the core's ends.
set unit_regions {
  capture_write u_capture {{{capture.west -24} {capture.west 4}}}
  fit u_fit {{{core.west 6} {capture.west -24}} {{capture.west 4} {core.east -6}}}
}
