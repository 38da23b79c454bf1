source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails climb straight to M9 in narrow stacks. Horizontal M8 straps over the rows would cut
# the rails of the other net from every stack, so M8 is used over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

# EDGE STRAPS
# Beside a stack, the rows end at its halo, and the M9 strap of one net or the other passes
# over the SRAM, so up to 20 um of rail is fed from one end only. A heavy cell at such an end
# (a clock buffer of the tree's second level, in one layout) drew its current over the whole
# of that thin rail alone. A vertical M3 strap of each net just inside every such row end ties
# the ends of all the rows beside the stack together, so that many rails share that current.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_x1 [microns [$core_box xMax]]
set row_ends {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend row_ends [list [expr {[microns [$box xMin]] - $macro_halo}] -1] [list [expr {[microns [$box xMax]] + $macro_halo}] 1]
}
set edge_count 0
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end edge side
  if {$edge - $edge_strap_inset - 2 * $edge_strap_width < $core_x0 || $edge + $edge_strap_inset + 2 * $edge_strap_width > $core_x1} {
    continue
  }
  foreach net {VDD VSS} step {0 1} {
    set centre [expr {$edge + $side * ($edge_strap_inset + $step * $edge_strap_pitch)}]
    add_pdn_stripe -grid core -layer M3 -width $edge_strap_width -nets $net -snap_to_grid \
      -offset [expr {$centre - $edge_strap_width / 2 - $core_x0}] -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
  }
  incr edge_count
}
add_pdn_connect -grid core -layers {M2 M3}
puts "Edge straps: $edge_count row ends beside the SRAM stacks"

# SRAM GRID
# The SRAM's M4 supply stripes are 0.096 um wide, about 5 ohm a micron. Vertical M5 straps
# cross every stripe across the macro and climb to the M8 straps, so that each SRAM's current
# reaches M9 over many short ways and not over the few stacks where an M9 strap passes.
# The straps keep clear of both long edges, so that their stacks leave no M6 pads where the pin
# escapes of a stack facing either way turn onto M6.
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set sram_m5_count [expr {int(($sram_width - 2 * $sram_m5_offset) / ($sram_m5_pitch / 2)) + 1}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}] \
  -pitch $sram_m5_pitch -offset $sram_m5_offset -number_of_straps $sram_m5_count
add_pdn_stripe -grid sram -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid sram -layers {M4 M5}
# Cut rows are capped so that the M6 pads in these stacks stay under the 640 nm width limit.
add_pdn_connect -grid sram -layers {M5 M8} -max_rows $sram_stack_rows -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_columns -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

# Every M9 strap of the pitch must be there: pdngen drops a strap that it cannot connect, and
# says nothing. VSS straps start at the offset and VDD straps lie half a pitch on.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set missing {}
foreach net {VSS VDD} start [list $m9_offset [expr {$m9_offset + $m9_pitch / 2}]] {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
    }
  }
  set count 0
  for {set x [expr {$core_x0 + $start}]} {$x + $m9_width / 2 <= $core_x1} {set x [expr {$x + $m9_pitch}]} {
    incr count
    if {[lsearch -exact [lmap centre $found {expr {abs($centre - $x) < 0.01}}] 1] < 0} {
      lappend missing [format "%s at x %.2f um" $net $x]
    }
  }
  puts "M9 straps of $net: [llength [lsort -unique $found]] of $count"
}
if {[llength $missing] > 0} {
  error "the grid lacks M9 straps: [join $missing {, }]"
}

save_stage 2_pdn
