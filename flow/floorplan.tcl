source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/units.tcl

set_thread_count $thread_count
read_lefs
foreach file [liberty_files SS] {
  read_liberty $file
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# AREA TO PLACE
# Flops are counted at the size of their scan twins, since the swap follows at once.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area 0.0
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  regexp $scan_flop_pattern [$master getName] -> drive flavor
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_area [expr {$scan_area + [microns [$master getHeight]] * ([microns [$twin getWidth]] - [microns [$master getWidth]])}]
}
# Each lane's cells, as scan twins, for the least channel that a lane's pin edge needs
set lane_areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavor]} {
    set area [expr {[microns [$master getHeight]] * [microns [[$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] getWidth]]}]
  }
  if {![dict exists $lane_areas $lane]} {
    dict set lane_areas $lane 0.0
  }
  dict set lane_areas $lane [expr {[dict get $lane_areas $lane] + $area}]
}
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]

# CORE OUTLINE
# Taps depend on the outline, so the outline is found in a few rounds.
proc tap_estimate {width height} {
  global row_height tap_distance tap_area
  return [expr {round($height / $row_height) * (ceil($width / $tap_distance) + 2) * $tap_area}]
}

if {$core_width_fixed ne {}} {
  set core_width $core_width_fixed
  set core_height $core_height_fixed
} else {
  # The die is the 2:1 rectangle, so the core is (a - 1) * 2 * die_margin wider than a times its height.
  set tap_total 0.0
  set extra [expr {($die_aspect - 1) * 2 * $die_margin}]
  for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $scan_area + $macro_area + $tap_total) / $core_utilization}]
    set height [expr {(sqrt($extra * $extra + 4 * $die_aspect * $core_area) - $extra) / (2 * $die_aspect)}]
    set core_height [expr {round($height / $row_height) * $row_height}]
    set core_width [expr {round(($die_aspect * ($core_height + 2 * $die_margin) - 2 * $die_margin) / $site_width) * $site_width}]
    set tap_total [tap_estimate $core_width $core_height]
  }
}
set tap_total [tap_estimate $core_width $core_height]
set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_urx + $die_margin}] [expr {$core_ury + $die_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

set start_utilization [expr {($cell_area + $scan_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block flow_start_utilization $start_utilization
puts [format "Core %.3f x %.3f um, %d instances, cells %.1f um2 (%.1f more with scan), SRAMs %.1f um2, start utilization %.1f%%" \
  $core_width $core_height [llength [$block getInsts]] $cell_area $scan_area $macro_area [expr {100 * $start_utilization}]]

# SRAM STACKS
# Stacks are found from the hierarchy in the instance names: capture or lane N, and the bank
# where every SRAM stands alone.
set stacks [dict create]
foreach inst [sram_instances] {
  dict lappend stacks [stack_key $inst] [$inst getName]
}
set order {}
foreach role $stack_order {
  if {[dict exists $stacks $role]} {
    lappend order $role
  }
}
if {[llength $order] != [dict size $stacks]} {
  error "stack_order names only [join $order {, }] of [join [dict keys $stacks] {, }]"
}
dict for {role names} $stacks {
  if {[llength $names] != $stack_depth} {
    error "stack $role holds [llength $names] SRAMs, not $stack_depth"
  }
}

# Each stack's pins face a channel. Two backs that meet leave the centre gap.
set stack_count [llength $order]
set facing {}
foreach role $order {
  if {![dict exists $stack_facing $role] || [dict get $stack_facing $role] ni {east west}} {
    error "stack_facing gives no east or west for $role"
  }
  lappend facing [dict get $stack_facing $role]
}
if {[lindex $facing 0] ne "east" || [lindex $facing end] ne "west"} {
  error "the outer stacks must face into the core"
}
# Every pin edge gets the same share of the width that the stacks and gaps leave, so a channel
# that two stacks face is twice as wide as one that a single stack faces.
set spaces {}
set edges {}
for {set k 0} {$k < $stack_count - 1} {incr k} {
  set facing_edges [expr {([lindex $facing $k] eq "east") + ([lindex $facing $k+1] eq "west")}]
  lappend spaces [expr {$facing_edges == 0 ? "gap" : "channel"}]
  lappend edges $facing_edges
}
set gap_count [llength [lsearch -all $spaces gap]]
set edge_width [expr {($core_width - $stack_count * $sram_width - $gap_count * $centre_gap) / [tcl::mathop::+ {*}$edges]}]
# The least share of channel that a pin edge needs: one SRAM width, or, where edge_width_min is
# "lane", the width whose rows hold the largest lane, grown by lane_growth for the tree, the
# repairs and the spares, at the placer's density beside a pin band at its own density and the
# halos on both sides.
if {$edge_width_min eq {}} {
  set edge_least $sram_width
} elseif {$edge_width_min eq "lane"} {
  set lane_area [tcl::mathfunc::max {*}[dict values $lane_areas]]
  set channel_height [expr {$stack_depth * $sram_height + ($stack_depth - 1) * $stack_gap + 2 * $macro_halo}]
  set band_lost [expr {$pin_band_width * $channel_height * (1 - $pin_band_density / 100.0)}]
  set edge_least [expr {($lane_area * $lane_growth / $place_density + $band_lost) / $channel_height + 2 * $macro_halo}]
  puts [format "Least pin edge %.2f um: lane %.1f um2 as scan twins, grown %.2f, at density %.2f beside a %.2f um pin band at %d%%" \
    $edge_least $lane_area $lane_growth $place_density $pin_band_width $pin_band_density]
} else {
  set edge_least $edge_width_min
}
puts [format "Pin edge %.2f um of channel (least %.2f um)" $edge_width $edge_least]
if {$edge_width < $edge_least} {
  error [format "%.2f um of channel a pin edge is too narrow for a lane datapath (least %.2f um)" $edge_width $edge_least]
}

# The SRAM grid ends one halo beyond each macro. Where that end cuts through an M9 strap, the
# M8 to M9 via array under the strap is cut off, and its last cuts short each other, so a stack
# is moved by whole sites until both ends lie clear of the straps. On the rows' side of each
# end stand the M3 edge straps of both nets: an M9 strap over them finds no room for its stacks
# down to the rails and is dropped from the grid, so the straps keep clear of those too.
proc clear_of_straps {x} {
  global core_llx m9_offset m9_pitch m9_width sram_width macro_halo edge_strap_inset edge_strap_pitch edge_strap_width
  set edge_reach [expr {$edge_strap_inset + $edge_strap_pitch + $edge_strap_width / 2 + $m9_width / 2 + 0.1}]
  foreach edge [list [expr {$x - $macro_halo}] [expr {$x + $sram_width + $macro_halo}]] side {-1 1} {
    set phase [expr {fmod($edge - $core_llx - $m9_offset, $m9_pitch / 2)}]
    set phase [expr {$phase < 0 ? $phase + $m9_pitch / 2 : $phase}]
    set distance [expr {min($phase, $m9_pitch / 2 - $phase)}]
    if {$distance < $m9_width / 2 + 0.5} {
      return 0
    }
    set row_side [expr {$side > 0 ? $m9_pitch / 2 - $phase : $phase}]
    if {$row_side < $edge_reach} {
      return 0
    }
  }
  return 1
}

set x $core_llx
set nominal_x $core_llx
set upper_y [expr {floor(($core_ury - $sram_height) / 0.048) * 0.048}]
set lower_y [expr {floor(($upper_y - $stack_gap - $sram_height) / 0.048) * 0.048}]
set stack_x [dict create]
for {set k 0} {$k < $stack_count} {incr k} {
  set role [lindex $order $k]
  if {$k == $stack_count - 1} {
    set x [expr {$core_urx - $sram_width}]
  }
  set orient [expr {[lindex $facing $k] eq "east" ? "MY" : "R0"}]
  foreach name [lsort -dictionary [dict get $stacks $role]] y [lrange [list $upper_y $lower_y] 0 $stack_depth-1] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
  dict set stack_x $role [list $x [lindex $facing $k]]
  puts [format "Stack %-8s x %7.3f to %7.3f, pins %s" $role $x [expr {$x + $sram_width}] [lindex $facing $k]]
  # Where every SRAM stands alone, the next one starts from this one's share of the width and not
  # from where the straps moved it, so the moves do not add up in the last channel.
  set x [expr {($stack_depth == 1 ? $nominal_x : $x) + $sram_width}]
  if {$k < $stack_count - 1} {
    set x [expr {$x + ([lindex $spaces $k] eq "gap" ? $centre_gap : [lindex $edges $k] * $edge_width)}]
    set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    set nominal_x $x
    if {$k < $stack_count - 2} {
      for {set step 1} {![clear_of_straps $x] && $step < 200} {incr step} {
        set x [expr {$x + ($step % 2 ? $step : -$step) * $site_width}]
      }
      if {![clear_of_straps $x]} {
        error "no place near x $x um keeps the SRAM grid of stack [expr {$k + 1}] clear of the M9 straps"
      }
    }
  }
}
# Moving the stacks clear of the straps changes the channels by a few sites: each pin edge's share
# of the channel it faces is checked again as placed.
for {set k 0} {$k < $stack_count - 1} {incr k} {
  if {[lindex $edges $k] == 0} {
    continue
  }
  set west_end [expr {[lindex [dict get $stack_x [lindex $order $k]] 0] + $sram_width}]
  set east_end [lindex [dict get $stack_x [lindex $order $k+1]] 0]
  set share [expr {($east_end - $west_end) / [lindex $edges $k]}]
  puts [format "Channel %s to %s: %.3f um, %.3f um a pin edge" [lindex $order $k] [lindex $order $k+1] [expr {$east_end - $west_end}] $share]
  if {$share < $edge_least - 0.001} {
    error [format "the channel from %s to %s gives %.2f um a pin edge, under the least %.2f um" [lindex $order $k] [lindex $order $k+1] $share $edge_least]
  }
}
# The clock trunk and the north pins take the gap nearest the middle of the core.
set centre_x [expr {($core_llx + $core_urx) / 2}]
set gap_x {}
foreach gap_index [lsearch -all $spaces gap] {
  set x [expr {[lindex [dict get $stack_x [lindex $order $gap_index]] 0] + $sram_width + $centre_gap / 2}]
  if {$gap_x eq {} || abs($x - $centre_x) < abs($gap_x - $centre_x)} {
    set gap_x $x
  }
}
if {$gap_x ne {}} {
  set centre_x $gap_x
}
odb::dbDoubleProperty_create $block flow_centre_x $centre_x

# The band in front of each SRAM's pin edge is kept half empty for the escape routes and
# for the hold buffers that its inputs will need.
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set y1 [expr {min([microns [$box yMax]] + $macro_halo, $core_ury)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $pin_band_width}]
  } else {
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $pin_band_width}]
  }
  set band [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $band setMaxDensity $pin_band_density
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Where every SRAM stands alone, the moves that clear the straps can open a back-to-back gap to a
# sliver of rows that no M9 strap of either net crosses. Cells there hang on the edge straps, so
# those rows go, with their taps.
if {$stack_depth == 1} {
  for {set k 0} {$k < $stack_count - 1} {incr k} {
    if {[lindex $spaces $k] ne "gap"} {
      continue
    }
    set x0 [dbu [expr {[lindex [dict get $stack_x [lindex $order $k]] 0] + $sram_width}]]
    set x1 [dbu [lindex [dict get $stack_x [lindex $order $k+1]] 0]]
    set removed 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        foreach inst [$block getInsts] {
          set cell [$inst getBBox]
          if {![[$inst getMaster] isBlock] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
              [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbRow_destroy $row
        incr removed
      }
    }
    puts [format "Gap %s to %s: %.3f um, %d row pieces removed" [lindex $order $k] [lindex $order $k+1] \
      [expr {($x1 - $x0) / 1000.0}] $removed]
  }
}

# PINS
# South edge: the tap bus in bit order from west to east, with its controls between bits 127 and 128.
proc track_x {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

set south {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend south "tap_data\[$bit\]"
}
lappend south {*}$south_centre_ports
for {set bit 128} {$bit < 256} {incr bit} {
  lappend south "tap_data\[$bit\]"
}
set south_pitch [expr {$core_width / [llength $south]}]
set die_ury [expr {$core_ury + $die_margin}]
set index 0
foreach port $south {
  set x [track_x [expr {$core_llx + ($index + 0.5) * $south_pitch}]]
  place_pin -pin_name $port -layer $pin_layer_south -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  incr index
}

# North edge: the APB group, clocks and resets at the middle, with core_clk at the centre where
# the clock trunk starts. Each chain's scan_in and scan_out share a strip on either side of it.
set apb_ports {}
foreach pattern {apb_clk apb_rst_n apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend apb_ports [get_name $port]
  }
}
set apb_outputs {}
foreach pattern {apb_prdata* apb_pready apb_pslverr irq} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend apb_outputs [get_name $port]
  }
}
set centre_ports [concat $apb_ports {core_rst_n core_clk scan_en scan_mode} $apb_outputs]
set centre_index [lsearch -exact $centre_ports core_clk]
set centre_start [expr {$centre_x - $centre_index * $north_pin_pitch}]
set centre_end [expr {$centre_start + [llength $centre_ports] * $north_pin_pitch}]
set index 0
foreach port $centre_ports {
  set x [track_x [expr {$centre_start + $index * $north_pin_pitch}]]
  incr index
  place_pin -pin_name $port -layer $pin_layer_north -location [list $x $die_ury] -pin_size $pin_size -force_to_die_boundary
}

set half_chains [expr {$scan_chain_count / 2}]
set west_strip [expr {($centre_start - 1 - $core_llx) / $half_chains}]
set east_strip [expr {($core_urx - $centre_end - 1) / ($scan_chain_count - $half_chains)}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain < $half_chains} {
    set strip_start [expr {$core_llx + $chain * $west_strip}]
    set strip_width $west_strip
  } else {
    set strip_start [expr {$centre_end + 1 + ($chain - $half_chains) * $east_strip}]
    set strip_width $east_strip
  }
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] quarter {1 3} {
    set x [track_x [expr {$strip_start + $quarter * $strip_width / 4.0}]]
    place_pin -pin_name $port -layer $pin_layer_north -location [list $x $die_ury] -pin_size $pin_size -force_to_die_boundary
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left unplaced: [join $unplaced { }]"
}

save_stage 1_floorplan
