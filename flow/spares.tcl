source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/units.tcl

load_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# SPARE CELLS FOR METAL-ONLY CHANGES
# Groups of gates and flops are dropped among the placed logic, before stitching, the tree and
# every repair, so that legalization makes room for them and the router works round them. A
# group's inputs hang on a tie-low cell of its own and its outputs stay open. The flops' clock
# pins join core_clk here, and the tree step moves each onto the nearest leaf of the tree: a
# later fix that needs a register rewires only its D and Q, and leaves the tree as it was timed.
# The gates and the tie nets are marked dont_touch, which keeps them from every repair step;
# the flops are left free, since the tree builder stops on a dont_touch flop, and no repair
# reaches them anyway: their input is constant and they drive nothing. They are plain flops,
# which neither the scan swap (done before) nor the stitching (of SDFH cells) takes.
#
# The core is cut into square bins. A bin whose logic is mostly the control units' gets a group
# of its own; datapath bins share one group among spare_datapath_span by spare_datapath_span
# bins. A group sits at the centroid of the cells that earned it.


set clock_net [[$block findBTerm $spare_clock] getNet]
set core [$block getCoreArea]
set bin [dbu $spare_bin]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# Cells by bin and class: count and sum of centres
set tally [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set class [unit_class [$inst getName]]
  if {$class eq "top"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
  set key [list $column $row $class]
  if {![dict exists $tally $key]} {
    dict set tally $key {0 0 0}
  }
  lassign [dict get $tally $key] count sum_x sum_y
  dict set tally $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

proc tally_of {column row class} {
  global tally
  set key [list $column $row $class]
  return [expr {[dict exists $tally $key] ? [dict get $tally $key] : {0 0 0}}]
}

# Group sites: {x y class}
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lassign [tally_of $column $row control] count sum_x sum_y
    lassign [tally_of $column $row datapath] other
    if {$count >= $spare_min_cells && $count >= $other} {
      lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] control]
    }
  }
}
for {set column 0} {$column < $columns} {incr column $spare_datapath_span} {
  for {set row 0} {$row < $rows} {incr row $spare_datapath_span} {
    set total 0
    set total_x 0
    set total_y 0
    for {set c $column} {$c < min($columns, $column + $spare_datapath_span)} {incr c} {
      for {set r $row} {$r < min($rows, $row + $spare_datapath_span)} {incr r} {
        lassign [tally_of $c $r control] control_count
        lassign [tally_of $c $r datapath] count sum_x sum_y
        if {$count > $control_count} {
          incr total $count
          set total_x [expr {$total_x + $sum_x}]
          set total_y [expr {$total_y + $sum_y}]
        }
      }
    }
    if {$total >= $spare_min_cells} {
      lappend sites [list [expr {$total_x / $total}] [expr {$total_y / $total}] datapath]
    }
  }
}

# REACH
# Then, while a register lies farther than spare_reach um (Manhattan) from every site, the one
# farthest away gets a site of its own.
set register_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match spare_g* [$inst getName]]} {
    set box [$inst getBBox]
    lappend register_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [unit_class [$inst getName]]]
  }
}
set reach [dbu $spare_reach]
set added 0
while 1 {
  set farthest {}
  foreach point $register_points {
    lassign $point x y
    set best {}
    foreach site $sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $reach && ($farthest eq {} || $best > [lindex $farthest 0])} {
      set farthest [list $best {*}$point]
    }
  }
  if {$farthest eq {}} {
    break
  }
  lappend sites [lrange $farthest 1 3]
  incr added
}
puts "Spare groups added for reach: $added"

# GROUPS
# The cells of a group are set in a short block of rows around its site, in the order of
# spare_group_cells; legalization then moves them to free sites nearby.
set site_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [dbu $spare_group_width]
set created [dict create]
set index 0
set report [open $report_dir/spares.rpt w]
puts $report "# group class x_um y_um"
foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
  lassign $site site_x site_y class
  set name [format spare_g%02d $index]
  set left [expr {$site_x - $group_width / 2}]
  set bottom [expr {[$core yMin] + (($site_y - [$core yMin]) / $site_row_height) * $site_row_height}]
  set x $left
  set y $bottom
  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie_cell}_ASAP7_75t_$spare_flavor] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  odb::dbStringProperty_create $tie spare_class $class
  foreach {cell count} $spare_group_cells {
    for {set k 0} {$k < $count} {incr k} {
      set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$k]
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$iterm getIoType] eq "INPUT" && $type ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      dict incr created $cell
    }
  }
  foreach inst $members {
    if {$x + [[$inst getMaster] getWidth] > $left + $group_width} {
      set x $left
      incr y $site_row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  dict incr created $spare_tie_cell
  puts $report [format "%s %s %.2f %.2f" $name $class [microns $site_x] [microns $site_y]]
  incr index
}
global_connect

set total 0
dict for {cell count} $created {
  incr total $count
}
set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_g* [$inst getName]]} {
    incr logic
  }
}
set control [llength [lsearch -all -index 2 $sites control]]
puts $report "# $index groups ($control control, [expr {$index - $control}] datapath), $total cells: $created"
close $report
puts [format "Spare cells: %d groups (%d in the control units), %d cells, %.2f%% of the %d logic cells" \
  $index $control $total [expr {100.0 * $total / $logic}] $logic]

save_stage 4_spares
