source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/units.tcl

load_stage 3_scan_swap
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells

# The timing-driven placer would buffer scan_en with inverter pairs. Stitching builds its
# tree by location instead and buffers the chain ports, so these nets are held until then.
set scan_nets [get_nets -of_objects [get_ports {scan_en scan_in* scan_out*}]]
set_dont_touch $scan_nets

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TAP PORT BAND
# The tap ports leave 350 ps inside the block, so each port's buffer and register are held in
# a band along the south edge, where the wires to the pins lay them out in bit order.
proc net_cells {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc port_cells {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach buffer [net_cells [$bterm getNet] INPUT] {
      lappend cells $buffer
      foreach load [net_cells [[$buffer findITerm Y] getNet] INPUT] {
        if {[[$load getMaster] isSequential]} {
          lappend cells $load
        }
      }
    }
  } else {
    set net [$bterm getNet]
    while {[set driver [net_cells $net OUTPUT]] ne {}} {
      lappend cells $driver
      if {[[$driver getMaster] isSequential] || [llength [$driver getITerms]] > 4} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $cells
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region [odb::dbRegion_create $block tap_port_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $port_band_rows * $row_height}]
set group [odb::dbGroup_create $region tap_port_band]
set registers 0
foreach port [get_ports {tap_* freeze}] {
  foreach inst [port_cells [get_name $port]] {
    $group addInst $inst
    incr registers [[$inst getMaster] isSequential]
  }
}
puts "Tap port band: [llength [$group getInsts]] cells, $registers of them registers"

# UNIT REGIONS
# Where the outline gives unit_regions, each steers one unit's cells in global placement: the
# cells whose names start with the unit's instance go into a region of the south band, between
# the top of the tap port band and the halo under the stacks. A span of x runs from one edge to
# another, each a stack's west or east edge, or the core's, plus an offset in um. Cells already
# in the tap port band stay there. The regions go before legalization, so that legalization and
# repair may use every row.
proc stack_edges {} {
  set edges [dict create core.west [[[ord::get_db_block] getCoreArea] xMin] core.east [[[ord::get_db_block] getCoreArea] xMax]]
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    foreach key [lsort -unique [list [stack_role $inst] [stack_key $inst]]] {
      foreach {side x} [list west [$box xMin] east [$box xMax]] {
        if {![dict exists $edges $key.$side]} {
          dict set edges $key.$side $x
        } elseif {$side eq "west"} {
          dict set edges $key.$side [expr {min([dict get $edges $key.$side], $x)}]
        } else {
          dict set edges $key.$side [expr {max([dict get $edges $key.$side], $x)}]
        }
      }
    }
  }
  return $edges
}

proc band_top {} {
  global macro_halo
  set top {}
  foreach inst [sram_instances] {
    set y [[$inst getBBox] yMin]
    set top [expr {$top eq {} ? $y : min($top, $y)}]
  }
  return [expr {$top - [dbu $macro_halo]}]
}

set band_bottom [expr {[$core yMin] + $port_band_rows * $row_height}]
set unit_groups {}
if {[llength $unit_regions] > 0} {
  set edges [stack_edges]
  set top [band_top]
  foreach {region_name unit spans} $unit_regions {
    set unit_region [odb::dbRegion_create $block $region_name]
    $unit_region setRegionType INCLUSIVE
    set region_area 0.0
    foreach span $spans {
      set ends {}
      foreach end $span {
        lassign $end reference offset
        if {![dict exists $edges $reference]} {
          error "region $region_name: no edge $reference"
        }
        lappend ends [expr {[dict get $edges $reference] + [dbu $offset]}]
      }
      lassign $ends x0 x1
      odb::dbBox_create $unit_region $x0 $band_bottom $x1 $top
      set region_area [expr {$region_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$top - $band_bottom}]]}]
    }
    set unit_group [odb::dbGroup_create $unit_region $region_name]
    set unit_area 0.0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      if {[string match $unit.* $name] || [string match $unit/* $name]} {
        $unit_group addInst $inst
        set master [$inst getMaster]
        set unit_area [expr {$unit_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    lappend unit_groups $region_name
    puts [format "Region %s: %d cells of %s, %.1f um2 in %.1f um2 (%.1f%%)" $region_name \
      [llength [$unit_group getInsts]] $unit $unit_area $region_area [expr {100 * $unit_area / $region_area}]]
  }
}

global_placement -timing_driven -routability_driven -density $place_density

# The fill of each channel between the stacks and of the south band, all cells as placed
if {[llength $unit_regions] > 0} {
  set zones [list band [list [$core xMin] $band_bottom [$core xMax] $top]]
  set sorted {}
  # Edges by stack, without the role's outer edges where each SRAM is a stack of its own
  dict for {key x} $edges {
    set stack [lindex [split $key .] 0]
    if {$stack ne "core" && ($stack_depth == 2 || [string match *_* $stack])} {
      lappend sorted [list $key $x]
    }
  }
  set sorted [lsort -integer -index 1 $sorted]
  for {set k 1} {$k < [llength $sorted] - 1} {incr k 2} {
    set x0 [lindex $sorted $k 1]
    set x1 [lindex $sorted $k+1 1]
    lappend zones channel_[lindex [split [lindex $sorted $k 0] .] 0] [list $x0 $top $x1 [$core yMax]]
  }
  foreach {zone box} $zones {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
      }
      set cell [$inst getBBox]
      set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    set box_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    puts [format "Placed fill %-16s %7.1f um2 of cells in %7.1f um2 (%.1f%%)" $zone $area $box_area [expr {100 * $area / $box_area}]]
  }
}

# Each tap port's buffer then goes to the bottom row under its pin, and its register to one of
# the three rows above, in turn by bit. Legalization moves them by a few sites at most.
set index 0
foreach port [get_ports {tap_* freeze}] {
  set pin [[[$block findBTerm [get_name $port]] getBPins] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach inst [port_cells [get_name $port]] {
    set row [expr {[[$inst getMaster] isSequential] ? 1 + $index % 3 : 0}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$core yMin] + $row * $row_height}]
  }
  incr index
}

save_stage 4_global_place
