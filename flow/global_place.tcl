source [file dirname [info script]]/common.tcl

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

global_placement -timing_driven -routability_driven -density $place_density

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
