# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}                  ;# LEF suffixes of the RVT, LVT and SLVT cells
set vt_names {RVT LVT SLVT}              ;# the same flavors in the Liberty file names
set design_top primula_cde
set sram_master fakeram7_64x256
set site_name asap7sc7p5t
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# FLOORPLAN
set core_utilization 0.54                ;# cells, taps and SRAMs over the core
set die_aspect 2.0                       ;# die width over height
set core_width_fixed 280.26              ;# frozen with the RTL: 5,190 sites
set core_height_fixed 137.97             ;# 511 rows
set die_margin 2.16                      ;# core to die edge on every side
set stack_depth 2                        ;# SRAMs a stack; 1 stands every SRAM alone in one row
set stack_gap 1.08                       ;# between the two SRAMs of a stack
set centre_gap 17.28                     ;# between two stacks back to back, if stack_facing gives any
set stack_order {lane0 lane1 capture lane2 lane3}
set stack_facing {lane0 east lane1 east capture west lane2 west lane3 west}
set macro_halo 1.08                      ;# rows cut on every side of an SRAM
set edge_width_min {}                    ;# least channel a pin edge, in um; none given: one SRAM width
set lane_growth 1.20                     ;# a lane's routed cells over its synthesized ones, where edge_width_min is "lane"
set pin_band_width 8.64                  ;# partial blockage at the pin edge
set pin_band_density 50                  ;# in percent
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_south M5
set pin_layer_north M5
set pin_size {0.024 0.4}
set north_pin_pitch 0.192
set south_centre_ports {tap_valid tap_sof freeze tap_req}

# POWER GRID
set rail_width 0.018
set m9_width 1.6
set m9_pitch 21.6                        ;# from one VDD strap to the next
set m9_offset 5.4
set m8_width 1.6                         ;# over the SRAMs only
set m8_pitch 6.4
set m8_offset 1.0
set stack_columns 2                      ;# keeps each rail stack 0.2 um wide
set m8_m9_cut_pitch 0.114
set stack_cut_pitch 0.114                ;# V6 cuts 0.032 wide need 0.045 between them
set sram_m5_width 0.12
set sram_m5_pitch 4.32                   ;# from one VDD strap to the next over an SRAM
set sram_m5_offset 3.24                 ;# and as far from the other long edge
set edge_strap_width 0.162              ;# M3 straps at the rows' ends beside the stacks, a width of the layer's table
set edge_strap_inset 0.5                ;# um from the row end to the first strap's centre
set edge_strap_pitch 0.4                ;# um from the first strap's centre to the second's
set sram_stack_rows 3                     ;# cut rows in an M5-M8 stack: M6 pads of 0.3 um, under the 640 nm limit, and few M6 tracks lost

# SCAN
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_exclude_patterns {*stage1_q* *stage2_q*}
set scan_enable_fanout 24                ;# sinks on one leaf buffer of the scan_en tree
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_segment_clock apb_clk           ;# its flops stay together in one chain

# ROUTING LAYERS
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set port_band_rows 12                   ;# south band for the tap port registers
set placed_utilization_max 0.70
set unit_regions {}                      ;# regions that steer units in global placement, as in outline_compact.tcl

# TIMING REPAIR
set setup_margin 10                      ;# ps, for the wires still to come
set slvt_share_max 35                    ;# percent of the standard cells

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_lead 50                   ;# ps ahead of the mean register arrival, at SS
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_reach 40                  ;# um from an SRAM clock pin to the tree buffers it may hang on
set sram_branch_reach 230               ;# um to a tap that feeds an SRAM's clock gate through a branch buffer
set sram_branch_buffer BUFx12f_ASAP7_75t_L
set port_skew_max 30                     ;# ps from the mean arrival, at the port registers

# TIMING REPAIR AFTER THE TREE
set timing_corners {SS FF}
set timing_modes {func shift}            ;# the routed stages time both, so that repair keeps shift
set hold_margin 5                        ;# ps
set hold_delay_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}   ;# free for hold repair alone; HB1 drove slews over the limit

# ROUTING
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.15 M7 0.15}   ;# share of each layer kept back from the global router
set route_congestion_iterations 100     ;# given, the router works on until no gcell edge is over its adjusted capacity
set drc_report_step 0

# FINISH
# Gaps are filled largest cell first, so decap cells take every gap of four sites or more and
# FILLER cells only the rest. Every flavor, since a row gap takes the implant of its neighbours.
set decap_cells {}
set filler_cells {}
foreach flavor $vt_flavors {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set extraction_rules $platform_dir/rcx_patterns.rules

# SPARE CELLS
set spare_group_cells {INVx2 2 NAND2x1 2 NOR2x1 2 XOR2x1 1 XNOR2x1 1 AOI21x1 1 OAI21x1 1 BUFx2 1 DFFHQNx1 2}
set spare_flavor R                       ;# the flavor of most of the logic
set spare_tie_cell TIELOx1               ;# one a group drives every input of the group
set spare_control_units {u_ctrl u_fetch u_apb u_capture}
set spare_bin 15                         ;# um; a control bin gets a group of its own
set spare_datapath_span 3                ;# datapath bins share a group, this many a side
set spare_min_cells 120                   ;# cells that earn a group
set spare_group_width 3.3                ;# um of row a group starts in
set spare_clock core_clk                 ;# the spare flops' clock; the tree step hangs them on its leaves
set spare_clock_reach {}                 ;# um to the leaf buffer beyond which spare flops get a buffer of their own; none given: never
set spare_clock_buffer BUFx4_ASAP7_75t_L
set spare_leaf_max {}                    ;# spare flops on one leaf at most; none given: no limit
set spare_reach 35                       ;# um, Manhattan, from any register to a group, as placed
set spare_reach_limit 40                 ;# um, the same in the finished layout, where legalization and repair have moved cells

# OUTLINE
# The values above are the standard outline's. Another layout, named by CDE_OUTLINE, sets its
# own values after them in flow/outline_NAME.tcl. No layout is assumed.
if {![info exists ::env(CDE_OUTLINE)]} {
  error "CDE_OUTLINE is not set: the layout (standard, compact or 4k) selects its settings"
}
set outline $::env(CDE_OUTLINE)
if {$outline ne "standard"} {
  set outline_file [file join [file dirname [info script]] outline_$outline.tcl]
  if {![file exists $outline_file]} {
    error "no settings for the layout $outline ($outline_file)"
  }
  source $outline_file
}
