# The spare cells of a finished layout: each group whole, and every register within reach of
# a group.
#
# A group is the cells named spare_gNN_*. It passes when it holds the mix of spare_group_cells
# and one tie cell, and its tie cell alone drives its tie net, which is dont_touch. A spare that
# a metal-only change took carries the property eco_function: it must no longer be dont_touch,
# and none of its inputs may stay on the tie net. Every other spare is untouched: each gate
# input and flop D is on the tie net, no output drives anything, and the gates are dont_touch.
# No spare flop is a scan flop, and a flop's clock pin must reach spare_clock's port through the
# tree's buffers and inverters alone. Every register outside the spares (flops, not clock gates
# or SRAMs) must lie within spare_reach_limit um of a group's centre, measured as the Manhattan
# distance between centres. The report lists each group with the spares used and left, the
# count and area by kind, and the reach found.
#
#   make check-spares [SPARE_DB=build/flow/13_final.odb], which runs it in the layout tool

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow units.tcl]

set input $::env(SPARE_DB)
set report_path $::env(SPARE_REPORT)
if {![file isfile $input]} {
  puts "check_spares FAIL: $input is missing"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}


# A net on the clock tree: its drivers, through buffers and inverters, lead to the clock port.
proc on_clock {net} {
  global spare_clock
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $spare_clock} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# GROUPS
set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_g\d+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[dict size $groups] == 0} {
  puts "check_spares FAIL: $input has no spare group"
  exit 1
}

set expected [dict create $spare_tie_cell 1]
foreach {cell count} $spare_group_cells {
  dict set expected $cell $count
}
set kinds [dict create]
set used_kinds [dict create]
set used_total 0
set used_lines {}
set whole 0
set areas [dict create]
set centres {}
set lines {}
dict for {group members} $groups {
  set found [dict create]
  set tie_net {}
  foreach inst $members {
    set master [$inst getMaster]
    regexp {^(.*)_ASAP7_75t_} [$master getName] -> cell
    dict incr found $cell
    dict incr kinds $cell
    dict set areas $cell [expr {([dict exists $areas $cell] ? [dict get $areas $cell] : 0.0) + \
      double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {$cell eq $spare_tie_cell} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  if {$found ne $expected && [lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    lappend failures "$group holds {$found}, not {$expected}"
  }
  if {$tie_net eq {} || $tie_net eq "NULL"} {
    lappend failures "$group has no tie net"
    continue
  }
  if {![$tie_net isDoNotTouch]} {
    lappend failures "$group: tie net [$tie_net getName] is not dont_touch"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "${spare_tie_cell}_ASAP7_75t_$spare_flavor"} {
      lappend failures "$group: [[$iterm getInst] getName] drives the tie net"
    }
    if {![string match ${group}_* [[$iterm getInst] getName]]} {
      lappend failures "$group: tie net reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set class_name {}
  set xs 0.0
  set ys 0.0
  set used 0
  foreach inst $members {
    set master [$inst getMaster]
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    if {[string match SDF* [$master getName]]} {
      lappend failures "[$inst getName] is a scan flop"
    }
    if {[string match ${spare_tie_cell}* [$master getName]]} {
      set property [odb::dbStringProperty_find $inst spare_class]
      set class_name [expr {$property eq "NULL" ? "unknown" : [$property getValue]}]
      continue
    }
    set function [odb::dbStringProperty_find $inst eco_function]
    if {$function ne "NULL"} {
      incr used
      dict incr used_kinds [regsub {_ASAP7_75t_.*$} [$master getName] {}]
      lappend used_lines [format "%s %s %s %s" $group [$inst getName] [regsub {_ASAP7_75t_.*$} [$master getName] {}] [$function getValue]]
      if {[$inst isDoNotTouch]} {
        lappend failures "[$inst getName] serves [$function getValue] but is still dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $tie_net} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] serves [$function getValue] but stays on the tie net"
        }
      }
      continue
    }
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set net [$iterm getNet]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend failures "$pin drives [$net getName]"
        }
      } elseif {$type eq "CLOCK"} {
        if {![on_clock $net]} {
          lappend failures "$pin does not reach $spare_clock through the tree's buffers"
        }
      } elseif {$net ne $tie_net} {
        lappend failures "$pin is not on the tie net"
      }
    }
  }
  set count [llength $members]
  lappend centres [list [expr {$xs / $count}] [expr {$ys / $count}] $group]
  lappend lines [format "%s %-8s %7.2f %7.2f %d %d %d" $group $class_name [expr {$xs / $count / $units}] [expr {$ys / $count / $units}] \
    $count $used [expr {$count - $used}]]
  incr used_total $used
  if {$used == 0} {
    incr whole
  }
}

# REACH
set reach [dict create control {0.0 none} datapath {0.0 none} top {0.0 none}]
foreach inst $registers {
  lassign [centre $inst] x y
  set best {}
  foreach item $centres {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  set class [unit_class [$inst getName]]
  set best [expr {$best / $units}]
  if {$best > [lindex [dict get $reach $class] 0]} {
    dict set reach $class [list $best [$inst getName]]
  }
}
foreach class {control datapath top} {
  set limit $spare_reach_limit
  lassign [dict get $reach $class] worst name
  if {$worst > $limit} {
    lappend failures [format "register %s (%s) lies %.1f um from the nearest group, over %.1f" $name $class $worst $limit]
  }
}

# REPORT
set total 0
set total_area 0.0
set report [open $report_path w]
puts $report "# check_spares: $input"
puts $report "# group class x_um y_um cells used left"
foreach line $lines {
  puts $report $line
}
puts $report "# kind count area_um2 used"
foreach cell [lsort [dict keys $kinds]] {
  puts $report [format "%s %d %.2f %d" $cell [dict get $kinds $cell] [dict get $areas $cell] \
    [expr {[dict exists $used_kinds $cell] ? [dict get $used_kinds $cell] : 0}]]
  incr total [dict get $kinds $cell]
  set total_area [expr {$total_area + [dict get $areas $cell]}]
}
puts $report [format "total %d %.2f" $total $total_area]
set control [llength [lsearch -all -regexp $lines {^\S+ control }]]
puts $report "# groups: [dict size $groups], $control of them placed for the control units, $whole whole; $used_total spares used"
puts $report "# used: group instance kind function"
foreach line $used_lines {
  puts $report "used $line"
}
foreach class {control datapath top} {
  lassign [dict get $reach $class] worst name
  puts $report [format "# reach %s: %.1f um at most (%s)" $class $worst $name]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "check_spares FAIL: $failure"
  }
  exit 1
}
puts [format "check_spares PASS: %d groups (%d control, %d whole), %d cells (%d used), %.1f um2; registers within %.1f um (control), %.1f um (datapath) and %.1f um (top level) of a group, limit %.0f; %s" \
  [dict size $groups] $control $whole $total $used_total $total_area [lindex [dict get $reach control] 0] [lindex [dict get $reach datapath] 0] \
  [lindex [dict get $reach top] 0] $spare_reach_limit $report_path]
