# Decap and filler cells of a finished layout by region, for the floorplan document.
#
# Each spacer cell (decap or FILLER) falls in the first of these regions that holds its centre:
#   clock leaf buffers: within leaf_reach um of a buffer that drives a register's clock pin or
#                       an SRAM's clk (whose LEF calls it a signal pin)
#   SRAM pin channels:  the band of pin_band_width um in front of each SRAM's pin edge, as the
#                       floorplan draws it
#   a unit:             the unit of the nearest logic cell in the same row, or in the nearest
#                       row that holds logic; "top level" is the top's own cells and the
#                       buffers that repair adds there
# and counts there as cells and area of each kind. The share is the decap area over the free
# area of the region, which is all its spacer area. Fails when an input is missing, when a
# spacer cell has no logic within 40 rows, or when a spacer cell is neither decap nor FILLER.
#
#   make decap-regions [DECAP_DB=build/flow/13_final.odb], which runs it in the layout tool

source [file join [file dirname [info script]] .. flow common.tcl]

set leaf_reach 2.0
set report_path $::env(DECAP_REPORT)
foreach path [list $::env(DECAP_DB)] {
  if {![file exists $path]} {
    puts "decap_regions FAIL: missing input $path"
    exit 1
  }
}
read_lefs
read_db $::env(DECAP_DB)
set block [ord::get_db_block]
set failures {}

proc unit_of {name} {
  if {![regexp {^((?:\\.|[^\\./])+)[./]} $name -> instance]} {
    return "top level"
  }
  set instance [string map {\\ {}} $instance]
  if {[regexp {^g_lane\[(\d+)\]$} $instance -> lane]} {
    return "lane $lane"
  }
  return [dict get {u_capture capture u_fetch fetch u_fit fit u_ctrl ctrl u_apb "APB bridge"
    u_core_reset "top level" u_apb_reset "top level" u_apb_clock_mux "top level"} $instance]
}

# REGION BOXES, in database units
set leaf_boxes {}
set reach [dbu $leaf_reach]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver {}
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[string match BUF* [$master getName]]} {
        set driver [$iterm getInst]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential] || [$master isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
      set leaf 1
    }
  }
  if {$driver ne {} && $leaf} {
    set box [$driver getBBox]
    lappend leaf_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set channel_boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] - [dbu $macro_halo]}]
  set y1 [expr {[$box yMax] + [dbu $macro_halo]}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + [dbu $macro_halo]}]
    set x1 [expr {$x0 + [dbu $pin_band_width]}]
  } else {
    set x1 [expr {[$box xMin] - [dbu $macro_halo]}]
    set x0 [expr {$x1 - [dbu $pin_band_width]}]
  }
  lappend channel_boxes [list $x0 $y0 $x1 $y1]
}

# Leaf boxes are indexed by a grid of 10 um buckets.
set bucket [dbu 10.0]
set leaf_grid [dict create]
foreach box $leaf_boxes {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend leaf_grid [list $i $j] $box
    }
  }
}

proc near_leaf {x y} {
  global leaf_grid bucket
  set key [list [expr {$x / $bucket}] [expr {$y / $bucket}]]
  return [expr {[dict exists $leaf_grid $key] && [inside $x $y [dict get $leaf_grid $key]]}]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# LOGIC CELLS BY ROW
set rows [dict create]
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  switch -- [$master getType] {
    CORE_SPACER {
      lappend spacers [list $x $y [$master getName] [expr {[$master getWidth] * [$master getHeight]}]]
    }
    CORE {
      dict lappend rows $y [list $x [unit_of [$inst getName]]]
    }
  }
}
dict for {y cells} $rows {
  dict set rows $y [lsort -real -index 0 $cells]
}

# SPACERS BY REGION
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tally [dict create]
set area_scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach spacer $spacers {
  lassign $spacer x y master area
  if {[string match DECAP* $master]} {
    set kind decap
  } elseif {[string match FILLER* $master]} {
    set kind filler
  } else {
    lappend failures "spacer cell $master is neither decap nor FILLER"
    continue
  }
  if {[near_leaf $x $y]} {
    set region "clock leaf buffers"
  } elseif {[inside $x $y $channel_boxes]} {
    set region "SRAM pin channels"
  } else {
    # A row of fill alone takes the unit of the nearest row that holds logic.
    set row_y {}
    for {set k 0} {$k <= 40 && $row_y eq {}} {incr k} {
      foreach candidate [list [expr {$y - $k * $row_height}] [expr {$y + $k * $row_height}]] {
        if {$row_y eq {} && [dict exists $rows $candidate]} {
          set row_y $candidate
        }
      }
    }
    if {$row_y eq {}} {
      lappend failures "no logic cell within 40 rows of the spacer at y [microns $y] um"
      continue
    }
    set cells [dict get $rows $row_y]
    set xs [lmap cell $cells {lindex $cell 0}]
    set index [lsearch -sorted -real -bisect $xs $x]
    set best {}
    foreach k [list $index [expr {$index + 1}]] {
      if {$k >= 0 && $k < [llength $cells]} {
        set distance [expr {abs([lindex $cells $k 0] - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $cells $k 1]]
        }
      }
    }
    set region "unit [lindex $best 1]"
  }
  dict incr tally [list $region $kind cells]
  set key [list $region $kind area]
  dict set tally $key [expr {([dict exists $tally $key] ? [dict get $tally $key] : 0) + $area / $area_scale}]
  dict set tally [list $region $master] [expr {([dict exists $tally [list $region $master]] ? [dict get $tally [list $region $master]] : 0) + 1}]
}

proc figure {region kind what} {
  global tally
  set key [list $region $kind $what]
  return [expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}]
}

set regions [lsort -unique [lmap key [dict keys $tally] {lindex $key 0}]]
set report [open $report_path w]
puts $report "# decap_regions: $::env(DECAP_DB); [llength $leaf_boxes] leaf buffers, whose region reaches $leaf_reach um"
puts $report [format "%-22s %8s %10s %8s %10s %7s" region decaps decap_um2 fillers filler_um2 share]
set totals {0 0.0 0 0.0}
foreach region $regions {
  set row [list [figure $region decap cells] [figure $region decap area] [figure $region filler cells] [figure $region filler area]]
  lassign $row decaps decap_area fillers filler_area
  set share [expr {100.0 * $decap_area / max(1e-9, $decap_area + $filler_area)}]
  puts $report [format "%-22s %8d %10.1f %8d %10.1f %6.1f%%" $region $decaps $decap_area $fillers $filler_area $share]
  set totals [lmap a $totals b $row {expr {$a + $b}}]
}
lassign $totals decaps decap_area fillers filler_area
puts $report [format "%-22s %8d %10.1f %8d %10.1f %6.1f%%" total $decaps $decap_area $fillers $filler_area \
  [expr {100.0 * $decap_area / max(1e-9, $decap_area + $filler_area)}]]
puts $report "# decap cells by size"
foreach size {10 6 4 2 1} {
  set count 0
  dict for {key value} $tally {
    if {[llength $key] == 2 && [string match DECAPx${size}_* [lindex $key 1]]} {
      incr count $value
    }
  }
  puts $report "DECAPx$size $count"
}
close $report

if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "decap_regions FAIL: $failure"
  }
  exit 1
}
if {$decaps == 0} {
  puts "decap_regions FAIL: the layout has no decap cell"
  exit 1
}
puts [format "decap_regions PASS: %d decap cells, %.1f um2, %.1f%% of the free area, in %d regions; %s" \
  $decaps $decap_area [expr {100.0 * $decap_area / ($decap_area + $filler_area)}] [llength $regions] $report_path]
