source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/scan_paths.tcl
source [file dirname [info script]]/../flow/units.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc property {name} {
  set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$found eq "NULL"} {
    error "check_floorplan: the design has no $name; it was not made by flow/floorplan.tcl"
  }
  return [$found getValue]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc result {passed item detail} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "check_floorplan %-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# SETTINGS
# Each outline's plan (doc/floorplan.rst): the starting utilization, held within one point, and the
# largest utilization once placed. The die's largest area and its aspect are the goals of the
# layout's limits files, read from each of them.
set outline_specs {
  standard {aspect 2.0 start 0.54 placed_max 0.70}
  compact  {aspect 2.0 start 0.683 placed_max 0.72}
  4k       {aspect 2.0 start 0.54 placed_max 0.70}
}
if {![dict exists $outline_specs $outline]} {
  error "check_floorplan: no specification for the outline $outline"
}
set spec [dict get $outline_specs $outline]

# The bound of one goal: the key (min or max) of the [[goal]] table whose figure is given
proc goal_bound {path figure key} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach table [lrange [split [regsub -all -line {^\s*\[\[} $text "\x01"] "\x01"] 1 end] {
    if {![regexp {^goal\]\]} $table]} {
      continue
    }
    if {![regexp -line "^\\s*figure\\s*=\\s*\"$figure\"\\s*(#.*)?\$" $table]} {
      continue
    }
    if {![regexp -line "^\\s*$key\\s*=\\s*(\[0-9.\]+)\\s*(#.*)?\$" $table -> value]} {
      error "check_floorplan: the goal $figure in $path has no $key"
    }
    return $value
  }
  error "check_floorplan: $path has no goal $figure"
}

set die_max {}
set ratio_min {}
set ratio_max {}
foreach limits_file $::env(CHECK_LIMITS) {
  set area [goal_bound $limits_file die_area_um2 max]
  set low [goal_bound $limits_file die_aspect_ratio min]
  set high [goal_bound $limits_file die_aspect_ratio max]
  puts "check_floorplan limits $limits_file: die_area_um2 at most $area, die_aspect_ratio $low to $high"
  if {$die_max eq {} || $area < $die_max} { set die_max $area }
  if {$ratio_min eq {} || $low > $ratio_min} { set ratio_min $low }
  if {$ratio_max eq {} || $high < $ratio_max} { set ratio_max $high }
}
if {$die_max eq {}} {
  error "check_floorplan: CHECK_LIMITS names no limits file"
}

puts "check_floorplan outline $outline: [join [lmap {key value} $spec {string cat $key " " $value}] {, }]"
result [expr {$signal_layer_max eq "M7"}] settings "signals end on $signal_layer_max (M7)"
result [expr {$scan_chain_count == 16}] settings "$scan_chain_count scan chains (16)"
result [expr {$die_aspect == [dict get $spec aspect] && $core_utilization == [dict get $spec start]}] settings \
  "die aspect $die_aspect ([dict get $spec aspect]), start utilization $core_utilization ([dict get $spec start])"
result [expr {$placed_utilization_max == [dict get $spec placed_max]}] settings \
  "placed utilization at most $placed_utilization_max ([dict get $spec placed_max])"

# UTILIZATION
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_ratio [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
result [expr {$die_ratio >= $ratio_min && $die_ratio <= $ratio_max && $die_area <= $die_max}] outline \
  [format "die %.3f x %.3f um, %.4f:1, %.0f um2 (%s to %s, at most %s)" $die_width $die_height $die_ratio $die_area $ratio_min $ratio_max $die_max]
set frozen [expr {$core_width_fixed eq {} || (abs($core_width - $core_width_fixed) < 0.001 && abs($core_height - $core_height_fixed) < 0.001)}]
result $frozen frozen [format "core %.3f x %.3f um (settings %s x %s)" $core_width $core_height $core_width_fixed $core_height_fixed]
set start [property flow_start_utilization]
set spec_start [dict get $spec start]
result [expr {abs($start - $spec_start) < 0.01}] utilization [format "%.1f%% at the floorplan (%.1f%% +- 1)" [expr {100 * $start}] [expr {100 * $spec_start}]]

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set unplaced [lmap inst [concat $macros $cells] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
result [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] instances not placed [lrange $unplaced 0 3]"
set placed [expr {$cell_area / ($core_width * $core_height)}]
set placed_max [dict get $spec placed_max]
result [expr {$placed <= $placed_max}] utilization [format "%.1f%% placed (at most %.0f%%)" [expr {100 * $placed}] [expr {100 * $placed_max}]]

# MACROS
# Stacks are read west to east, in the order of stack_order, each facing as stack_facing says.
set stacks [dict create]
foreach inst $macros {
  dict lappend stacks [[$inst getBBox] xMin] $inst
}
set stack_count [dict size $stacks]
set index 0
foreach x [lsort -integer [dict keys $stacks]] {
  set members [dict get $stacks $x]
  set names [join [lmap inst $members {$inst getName}] {, }]
  set role [stack_key [lindex $members 0]]
  set roles [lsort -unique [lmap inst $members {stack_key $inst}]]
  set present [lmap name $stack_order {expr {$name in [lmap inst $macros {stack_key $inst}] ? $name : [continue]}}]
  result [expr {$roles eq [list $role] && [lindex $present $index] eq $role}] stack "stack $index is $roles ([lindex $present $index] in stack_order)"
  set expected [expr {[dict exists $stack_facing $role] && [dict get $stack_facing $role] eq "east" ? "MY" : "R0"}]
  result [expr {[llength $members] == $stack_depth}] stack "stack $index holds [llength $members] SRAMs: $names ($stack_depth)"
  foreach inst $members {
    result [expr {[$inst getOrient] eq $expected}] orientation "[$inst getName] [$inst getOrient] ($expected, pins toward the channel)"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] fixed "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[llength $members] == 1} {
    set top_gap [um [expr {[$core yMax] - [[[lindex $members 0] getBBox] yMax]}]]
    result [expr {$top_gap >= 0 && $top_gap < 0.05}] flush [format "stack %d top %.3f um under the core edge" $index $top_gap]
  }
  if {[llength $members] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $members] upper lower
    set top_gap [um [expr {[$core yMax] - [[$upper getBBox] yMax]}]]
    set stack_space [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    result [expr {$top_gap >= 0 && $top_gap < 0.05}] flush [format "stack %d top %.3f um under the core edge" $index $top_gap]
    result [expr {abs($stack_space - $stack_gap) < 0.05}] stack [format "stack %d gap %.3f um (%.2f)" $index $stack_space $stack_gap]
  }
  if {$index == 0} {
    result [expr {$x == [$core xMin]}] flush "first stack on the west core edge"
  }
  if {$index == $stack_count - 1} {
    result [expr {[[[lindex $members 0] getBBox] xMax] == [$core xMax]}] flush "last stack on the east core edge"
  }
  incr index
}

# KEEP-OUTS
# No cell inside the halo of an SRAM, and the band at its pin edge no fuller than allowed.
set halo [expr {round($macro_halo * $units)}]
set band [expr {round($pin_band_width * $units)}]
set crowded {}
set band_area [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set band_box [list [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo + $band}] [expr {[$box yMax] + $halo}]]
  } else {
    set band_box [list [expr {[$box xMin] - $halo - $band}] [expr {[$box yMin] - $halo}] [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
  dict set band_area [$inst getName] [list $band_box 0.0]
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      lappend crowded [$inst getName]
    }
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict for {name entry} $band_area {
    lassign $entry band_box area
    lassign $band_box x0 y0 x1 y1
    set overlap_x [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set overlap_y [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      dict set band_area $name [list $band_box [expr {$area + [um $overlap_x] * [um $overlap_y]}]]
    }
  }
}
result [expr {[llength $crowded] == 0}] halo "[llength $crowded] cells within $macro_halo um of an SRAM [lrange $crowded 0 4]"
dict for {name entry} $band_area {
  lassign $entry band_box area
  lassign $band_box x0 y0 x1 y1
  set density [expr {100 * $area / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  result [expr {$density <= $pin_band_density + 10}] pin_band [format "%s %.0f%% full (%d%% set)" $name $density $pin_band_density]
}

# PINS
set south {}
set north_wrong {}
set layers_wrong {}
set apb_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    result 0 pins "$name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  foreach shape [[lindex $pins 0] getBoxes] {
    set layer [[$shape getTechLayer] getName]
    if {![regexp {^M([1-7])$} $layer]} {
      lappend layers_wrong "$name:$layer"
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match tap_* $name] || $name eq "freeze"} {
    if {[$box yMin] != [$die yMin]} {
      lappend north_wrong "$name not south"
    }
    lappend south [list $name $x]
  } else {
    if {[$box yMax] != [$die yMax]} {
      lappend north_wrong "$name not north"
    }
    if {[string match apb_* $name]} {
      lappend apb_x [um $x]
    }
  }
}
result [expr {[llength $north_wrong] == 0}] pin_sides "[llength $north_wrong] ports on the wrong edge [lrange $north_wrong 0 4]"
result [expr {[llength $layers_wrong] == 0}] pin_layers "[llength $layers_wrong] ports outside M1 to M7 [lrange $layers_wrong 0 4]"

set order [lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}]
set expected {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend expected "tap_data\[$bit\]"
}
set controls [lrange $order 128 131]
for {set bit 128} {$bit < 256} {incr bit} {
  lappend expected "tap_data\[$bit\]"
}
set bus_order [lsearch -all -inline -glob $order {tap_data*}]
result [expr {$bus_order eq $expected}] tap_order "tap_data\[0\] to \[255\] from west to east"
result [expr {[lsort $controls] eq [lsort {tap_valid tap_sof freeze tap_req}]}] tap_order "between bits 127 and 128: [join $controls {, }]"

# Each tap port's register stands in the south band, within 5 um of its pin along the edge.
# The way from an input pin runs through its port buffer and any hold buffers after it.
set band_top [expr {[$core yMin] + $port_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set strays {}
set registers 0
foreach entry $south {
  lassign $entry name x
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          if {$depth > 0 && [[$load getMaster] isSequential]} {
            lappend found $load
          } elseif {[is_buffer $load]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  } else {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {}} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        lappend found $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[llength $found] == 0} {
    lappend strays "$name has no register"
  }
  foreach inst $found {
    incr registers
    set box [$inst getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > 5 * $units || [$box yMax] > $band_top} {
      lappend strays "[$inst getName] of $name"
    }
  }
}
result [expr {[llength $strays] == 0}] tap_registers "$registers registers, [llength $strays] away from their pins [lrange $strays 0 3]"

set centre_x [property flow_centre_x]
# The APB group stands over the centre gap, or, where the gap is narrower than the group, within
# a quarter of the group's span of the core_clk entry.
set apb_centre [expr {[tcl::mathop::+ 0.0 {*}$apb_x] / max(1, [llength $apb_x])}]
set apb_reach [expr {max($centre_gap / 2, [llength $apb_x] * $north_pin_pitch / 4)}]
result [expr {[llength $apb_x] > 0 && abs($apb_centre - $centre_x) < $apb_reach}] apb_pins \
  [format "APB group centred at %.1f um, core_clk entry at %.1f um (within %.1f um)" $apb_centre $centre_x $apb_reach]

# ROUTING LAYERS
# Straps off M1, M2, M8 and M9 are the SRAM connections, and lie over an SRAM and its halo, or
# the M3 edge straps, which stand within the first micron of the rows beside a stack.
proc at_row_end {shape} {
  if {[[$shape getTechLayer] getName] ne "M3" || [$shape getDX] != round($::edge_strap_width * $::units)} {
    return 0
  }
  set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
  set reach [expr {($::edge_strap_inset + $::edge_strap_pitch + $::edge_strap_width) * $::units}]
  foreach inst $::macros {
    set box [$inst getBBox]
    foreach edge [list [expr {[$box xMin] - $::halo}] [expr {[$box xMax] + $::halo}]] {
      if {abs($centre - $edge) <= $reach} {
        return 1
      }
    }
  }
  return 0
}
proc over_sram {shape} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {[$shape xMin] >= [$box xMin] - $::halo && [$shape xMax] <= [$box xMax] + $::halo
        && [$shape yMin] >= [$box yMin] - $::halo && [$shape yMax] <= [$box yMax] + $::halo} {
      return 1
    }
  }
  return 0
}
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
set power_wrong {}
set sram_straps 0
set edge_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        # Pads of the via stacks stand on M3 to M7, and only longer shapes count as straps.
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {M1 M2 M8 M9} || max([$shape getDX], [$shape getDY]) <= 2 * $units} {
          continue
        }
        if {[over_sram $shape]} {
          incr sram_straps
        } elseif {[at_row_end $shape]} {
          incr edge_straps
        } else {
          lappend power_wrong "[$net getName]:[[$shape getTechLayer] getName]"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $wire_shapes begin [$net getWire]
    while {[$wire_shapes next $wire_shape]} {
      if {![$wire_shape isVia] && ![regexp {^M[1-7]$} [[$wire_shape getTechLayer] getName]]} {
        lappend layers_wrong "[$net getName]:[[$wire_shape getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $power_wrong] == 0}] power_layers "[llength $power_wrong] supply straps off M1, M2, M8 and M9 away from the SRAMs and the row ends beside them, $sram_straps over them, $edge_straps edge straps [lrange [lsort -unique $power_wrong] 0 4]"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] supply_pins "supply pins on [lsort -unique $supply_pins] (M9)"

# SCAN CHAINS
# A chain runs from scan_in[i] through buffers to SI pins, from QN to the next SI, and ends in
# scan_out[i]. Hold buffers added later on these nets are followed too, and so are the
# spare-gate multiplexers of flops added by a metal-only change.
# Inverter pairs that repair may put on a QN net are followed too, and an odd count is a fault.
set seen [dict create]
set lengths {}
set broken {}
set far {}
set apb_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    lappend broken "scan_in\[$chain\] unconnected"
    continue
  }
  set length 0
  set previous {}
  set members {}
  while 1 {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      lappend broken "chain $chain forks or stops after $length flops ([llength $next] loads)"
      break
    }
    lassign [lindex $next 0] next inverted
    if {$inverted} {
      lappend broken "chain $chain passes an odd number of inverters before $next"
    }
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $next"
      }
      # scan_in and scan_out are timed on core_clk in func, so no chain may start or end on a flop
      # of the APB domain.
      if {$previous ne {} && [regexp {^u_apb(_reset)?\.} [$previous getName]]} {
        lappend apb_ends "chain $chain ends at [$previous getName]"
      }
      if {[llength $members] && [regexp {^u_apb(_reset)?\.} [[lindex $members 0] getName]]} {
        lappend apb_ends "chain $chain starts at [[lindex $members 0] getName]"
      }
      # The last flop must lie within a strip width and 10 um of the distance of its chain's
      # nearest flop to scan_out. Timing repair after stitching moves a few flops that far.
      if {$previous ne {}} {
        set pin [[[$block findBTerm $next] getBPins] getBBox]
        set nearest {}
        foreach flop [concat $members [list $previous]] {
          set box [$flop getBBox]
          set distance [um [expr {abs([$pin xMin] - [$box xMin]) + abs([$pin yMax] - [$box yMax])}]]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$distance > $nearest + 10 + $core_width / 16} {
          lappend far [format "chain %d ends %.1f um from scan_out, its nearest flop %.1f um" $chain $distance $nearest]
        }
      }
      break
    }
    if {[dict exists $seen [$next getName]]} {
      lappend broken "chain $chain meets [$next getName] twice"
      break
    }
    dict set seen [$next getName] $chain
    incr length
    set previous $next
    lappend members $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$next getName]"
      break
    }
  }
  lappend lengths $length
}
set scan_flops 0
set outside {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      lappend outside [$inst getName]
    }
  }
}
result [expr {[llength $broken] == 0}] chains "16 chains traced, [llength $broken] faults [lrange $broken 0 3]"
result [expr {[llength $lengths] == 16 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] chain_balance "lengths [lsort -unique -integer $lengths]"
result [expr {[llength $outside] == 0}] chain_members "$scan_flops scan flops, [llength $outside] in no chain [lrange $outside 0 3]"
result [expr {[llength $far] == 0}] chain_ends "[llength $far] chains end far from scan_out [lrange $far 0 3]"
result [expr {[llength $apb_ends] == 0}] chain_ends "[llength $apb_ends] chain ends on an apb_clk flop [lrange $apb_ends 0 3]"

# Every scan enable is reached from scan_en through buffers and inverter pairs alone.
proc enable_loads {net depth inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[enable_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {$inverted ^ [string match INV* $master]}]]
    } else {
      lappend found [list $iterm $depth $inverted]
    }
  }
  return $found
}
set enables [enable_loads [[$block findBTerm scan_en] getNet] 0 0]
# Spare cells that a metal-only change took may read scan_en too, in the multiplexers of the
# flops that it added.
set enable_pins 0
set spare_pins 0
set other_loads {}
set depths {}
foreach entry $enables {
  lassign $entry iterm depth inverted
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {$pin eq "SE" && [regexp {^(SDFH|ICG)} $master] && !$inverted} {
    incr enable_pins
    lappend depths $depth
  } elseif {[odb::dbStringProperty_find [$iterm getInst] eco_function] ne "NULL"} {
    incr spare_pins
  } else {
    lappend other_loads "[[$iterm getInst] getName]/$pin"
  }
}
set wanted 0
foreach inst $cells {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    incr wanted
  }
}
result [expr {$enable_pins == $wanted && [llength $other_loads] == 0}] scan_enable "$enable_pins of $wanted SE pins under scan_en, $spare_pins pins of spare cells taken by a change, other loads: [lrange $other_loads 0 3]"
result [expr {[llength $depths] > 0 && [tcl::mathfunc::min {*}$depths] >= 1}] scan_enable "buffer levels [lsort -unique -integer $depths]"

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  error "check_floorplan: $failures failures"
}
