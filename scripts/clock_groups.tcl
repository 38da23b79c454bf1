source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
  puts "clock_groups FAIL: $message"
  exit 1
}

# INPUTS
# CLOCK_PARASITICS is a SPEF file, or the word placement for estimates from the cell positions.
# CLOCK_TABLE names a file for the sinks and tree cells of this run, and CLOCK_COMPARE the table
# of another stage or corner to set against it.
foreach name {CLOCK_DB CLOCK_PARASITICS CLOCK_CORNER FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set inputs [concat $::env(CLOCK_DB) $::env(FLOW_SDC) [liberty_files $corner]]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
if {[info exists ::env(CLOCK_COMPARE)] && $::env(CLOCK_COMPARE) ne ""} {
  lappend inputs $::env(CLOCK_COMPARE)
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# DATABASE AND PARASITICS
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $::env(CLOCK_DB)
set_wire_values
set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
  fail "constraints: $message"
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(CLOCK_DB)]]
puts "clock_groups $stage $corner [file tail $parasitics] [file rootname [file tail $::env(FLOW_SDC)]]"

proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set buffer_masters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $buffer_masters($name)
}

set sram_cell [[ord::get_db] findMaster $sram_master]

# Clock pins of registers and SRAMs; a clock gate's clock input is part of the tree.
proc is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {$master eq $::sram_cell} {
    return [expr {[[$iterm getMTerm] getName] eq "clk"}]
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

# CLOCK NETS
# A clock net has the CLOCK type or reaches a clock pin. A clock net that a port, a clock gate or
# another cell that is no buffer drives straight into more than one register or SRAM has no
# tree. With extracted parasitics every clock net must have wires.
set clock_nets 0
set unrouted {}
set treeless {}
set gate_leaves 0
foreach net [$block getNets] {
  set clock_pins 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_clock_pin $iterm]} {
      incr clock_pins
    }
  }
  if {[$net getSigType] ne "CLOCK" && $clock_pins == 0} {
    continue
  }
  incr clock_nets
  if {$parasitics ne "placement" && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
  # A clock gate with a few registers is itself their leaf.
  if {$clock_pins > 1 && $driver ne {} && [string match ICG* [[$driver getMaster] getName]] && $clock_pins <= 16} {
    incr gate_leaves
  } elseif {$clock_pins > 1 && ($driver eq {} || ![is_buffer [$driver getMaster]])} {
    lappend treeless "[$net getName] ($clock_pins clock pins)"
  }
}
puts [format "clock nets: %d, without wires %d, without a tree %d, clock gates as leaves %d" $clock_nets [llength $unrouted] [llength $treeless] $gate_leaves]
foreach {label nets} [list "without wires" $unrouted "without a tree" $treeless] {
  if {[llength $nets]} {
    puts "  $label: [lrange $nets 0 9]"
  }
}
if {[llength $unrouted] || [llength $treeless]} {
  fail "[llength $unrouted] clock nets without wires, [llength $treeless] without a tree"
}

# SINKS
# Each sink's tree cells are found by walking up from its clock pin, through a clock gate's
# clock input and, at the clock mux, through the input that this clock reaches.
proc tree_cells {net clock} {
  global tree_above
  set key [$net getName],$clock
  if {[info exists tree_above($key)]} {
    return $tree_above($key)
  }
  set cells {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne {}} {
    set next {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
          set next [$iterm getNet]
        }
      }
    }
    set cells [list $driver]
    if {$next ne {}} {
      set cells [concat $cells [tree_cells $next $clock]]
    }
  }
  set tree_above($key) $cells
  return $cells
}

proc unit_of {name} {
  if {[regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

set port_cells [dict create]
foreach name [port_registers] {
  dict set port_cells $name 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set sinks {}
foreach clock $clocks {
  set pins [lmap pin [register_clock_pins $clock] {list $pin register}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $sram_cell} {
      lappend pins [list [get_pins [$inst getName]/clk] sram]
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins [list [get_pins [$inst getName]/CLK] gate]
    }
  }
  foreach item $pins {
    lassign $item pin group
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      fail "[get_full_name $pin] has no arrival of $clock"
    }
    set cells [tree_cells [[$inst findITerm [get_property $pin lib_pin_name]] getNet] $clock]
    set gated [expr {[llength [lsearch -all -inline -glob [lmap cell $cells {[$cell getMaster] getName}] ICG*]] > 0}]
    set box [$inst getBBox]
    lappend sinks [dict create pin [get_full_name $pin] clock $clock group $group late $late gated $gated \
      port [dict exists $port_cells [$inst getName]] x [microns [$box xMin]] y [microns [$box yMin]] \
      unit [unit_of [get_full_name [$pin instance]]] cells $cells]
  }
}

# GROUPS
proc summary {items} {
  set times [lmap item $items {dict get $item late}]
  if {![llength $times]} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] [format %.1f $low] [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

proc pick {items key value} {
  return [lmap item $items {expr {[dict get $item $key] eq $value ? $item : [continue]}}]
}

proc cell_names {cells} {
  return [string map {\\ {}} [join [lmap cell $cells {$cell getName}] " < "]]
}

set summary_parts {}
foreach clock $clocks {
  set clock_sinks [pick $sinks clock $clock]
  set registers [pick $clock_sinks group register]
  set srams [pick $clock_sinks group sram]
  set gates [pick $clock_sinks group gate]
  if {![llength $registers]} {
    fail "$clock reaches no register"
  }
  set register_mean [lindex [summary $registers] 2]
  puts ""
  puts "CLOCK $clock"
  puts [format "  %-24s %6s %7s %7s %7s %7s" group sinks min mean max spread]
  foreach {label items} [list "registers and SRAMs" [concat $registers $srams] registers $registers \
    "registers behind gates" [pick $registers gated 1] "registers on ungated leaves" [pick $registers gated 0] \
    "port registers" [pick $registers port 1] "clock gates" $gates "SRAM clock pins" $srams] {
    puts [format "  %-27s %6s %7s %7s %7s %7s" $label {*}[summary $items]]
  }

  # SRAM lead
  # The lead is the register mean less the SRAM's arrival, and it is aimed at sram_clock_lead.
  set leads {}
  foreach item $srams {
    set lead [expr {$register_mean - [dict get $item late]}]
    lappend leads $lead
    # From the pin up: the leaf buffer, the SRAM's own clock gate, a branch buffer where the
    # gate's tap is far, and the tap.
    set cells [dict get $item cells]
    set leaf [lindex $cells 0]
    if {$leaf eq {}} {
      fail "[dict get $item pin] hangs on no tree cell"
    }
    set gate [lindex $cells 1]
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      fail "[dict get $item pin] is behind no clock gate of its own"
    }
    set feed [lindex $cells 2]
    set tap_gates 0
    set reach 0.0
    if {$feed ne {}} {
      foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          incr tap_gates
        }
      }
      set reach [microns [expr {abs([lindex [$feed getLocation] 0] - [lindex [$gate getLocation] 0]) + abs([lindex [$feed getLocation] 1] - [lindex [$gate getLocation] 1])}]]
    }
    puts [format "  SRAM %-45s %6.1f ps, lead %5.1f, leaf %s (%s), gate %s, fed %.0f um from %s, which feeds %d clock gates" [dict get $item pin] \
      [dict get $item late] $lead [$leaf getName] [[$leaf getMaster] getName] [$gate getName] $reach \
      [expr {$feed eq {} ? "the port" : [$feed getName]}] $tap_gates]
  }
  if {[llength $leads]} {
    set lead_text [format "SRAM lead %.1f to %.1f ps (aim %d)" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $sram_clock_lead]
    puts "  $lead_text"
  } else {
    set lead_text "no SRAM"
  }

  # Earliest and latest registers
  set sorted [lmap pair [lsort -real -index 0 [lmap item $registers {list [dict get $item late] $item}]] {lindex $pair 1}]
  foreach {label picked} [list earliest [lrange $sorted 0 4] latest [lreverse [lrange $sorted end-4 end]]] {
    foreach item $picked {
      puts [format "  %-8s %6.1f  (%6.1f, %6.1f)  %-18s %d cells: %s" $label [dict get $item late] [dict get $item x] [dict get $item y] \
        [dict get $item unit] [llength [dict get $item cells]] [dict get $item pin]]
      puts "           [cell_names [dict get $item cells]]"
    }
  }

  # Branches
  # A branch is the registers behind one clock gate, or all ungated ones, in arrival order.
  set branches [dict create]
  foreach item $registers {
    set gate ungated
    foreach cell [dict get $item cells] {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gate $cell
        break
      }
    }
    dict lappend branches $gate $item
  }
  set rows {}
  foreach {gate items} $branches {
    lappend rows [concat [list $gate] [summary $items]]
  }
  set rows [lsort -real -index 3 $rows]
  if {[llength $rows] > 8} {
    set rows [concat [lrange $rows 0 2] [lrange $rows end-4 end]]
  }
  puts [format "  %-52s %6s %7s %7s %7s" branch registers min mean max]
  foreach row $rows {
    lassign $row gate count low mean high
    if {$gate eq "ungated"} {
      set where ungated
    } else {
      set box [$gate getBBox]
      set where [format "%s (%.1f, %.1f)" [string map {\\ {}} [$gate getName]] [microns [$box xMin]] [microns [$box yMin]]]
    }
    puts [format "  %-52s %6d %7s %7s %7s" $where $count $low $mean $high]
  }

  # Levels and units
  set levels [dict create]
  set units [dict create]
  foreach item $registers {
    dict lappend levels [llength [dict get $item cells]] $item
    dict lappend units [dict get $item unit] $item
  }
  foreach {label groups} [list "cells above" $levels unit $units] {
    foreach key [lsort -dictionary [dict keys $groups]] {
      puts [format "  %-11s %-16s %6s %7s %7s %7s %7s" $label $key {*}[summary [dict get $groups $key]]]
    }
  }
  lassign [summary $registers] count low mean high spread
  lappend summary_parts [format "%s registers %s to %s ps (%s), %s" $clock $low $high $spread $lead_text]
}

# TABLE AND COMPARISON
# The table holds one line a sink (arrival, place, tree cells) and one a tree cell (master, place).
set tree_rows [dict create]
set table_rows {}
foreach item $sinks {
  lappend table_rows [join [list sink [dict get $item pin] [dict get $item clock] [dict get $item group] [format %.2f [dict get $item late]] \
    [dict get $item x] [dict get $item y]] \t]
  foreach cell [dict get $item cells] {
    set location [$cell getLocation]
    dict set tree_rows [$cell getName] [join [list cell [$cell getName] [[$cell getMaster] getName] {*}$location] \t]
  }
}
set table_rows [concat $table_rows [dict values $tree_rows]]
if {[info exists ::env(CLOCK_TABLE)] && $::env(CLOCK_TABLE) ne ""} {
  set file [open $::env(CLOCK_TABLE) w]
  puts $file [join $table_rows \n]
  close $file
}
if {[info exists ::env(CLOCK_COMPARE)] && $::env(CLOCK_COMPARE) ne ""} {
  set file [open $::env(CLOCK_COMPARE)]
  set other [split [string trim [read $file]] \n]
  close $file
  set before [dict create]
  foreach line $other {
    set fields [split $line \t]
    dict set before [lindex $fields 0],[lindex $fields 1],[lindex $fields 2] $fields
  }
  set shifts {}
  set changed {}
  set matched 0
  foreach line $table_rows {
    set fields [split $line \t]
    set key [lindex $fields 0],[lindex $fields 1],[lindex $fields 2]
    if {![dict exists $before $key]} {
      if {[lindex $fields 0] eq "cell"} {
        lappend changed "[lindex $fields 1] new"
      }
      continue
    }
    incr matched
    set old [dict get $before $key]
    if {[lindex $fields 0] eq "sink"} {
      lappend shifts [list [expr {[lindex $fields 4] - [lindex $old 4]}] [lindex $fields 1] [lindex $fields 3] [lindex $fields 2]]
    } elseif {$fields ne $old} {
      lappend changed "[lindex $fields 1] [lindex $old 2] at [lrange $old 3 4] now [lindex $fields 2] at [lrange $fields 3 4]"
    }
  }
  if {!$matched} {
    fail "$::env(CLOCK_COMPARE) shares no sink or tree cell with this run"
  }
  puts ""
  puts "AGAINST [file tail $::env(CLOCK_COMPARE)]: [llength $shifts] sinks in both, [llength $changed] tree cells new or changed"
  foreach change [lrange $changed 0 9] {
    puts "  $change"
  }
  foreach group {register gate sram} {
    set moves [lmap shift $shifts {expr {[lindex $shift 2] eq $group ? [lindex $shift 0] : [continue]}}]
    if {[llength $moves]} {
      puts [format "  %-9s mean shift %+.1f ps, from %+.1f to %+.1f" $group [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] \
        [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]
    }
  }

  # The registers that moved most against the mean shift of their clock's registers
  foreach clock $clocks {
    set moves [lmap shift $shifts {expr {[lrange $shift 2 3] eq [list register $clock] ? $shift : [continue]}}]
    if {![llength $moves]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap shift $moves {lindex $shift 0}]] / [llength $moves]}]
    set moves [lsort -real -index 0 $moves]
    foreach shift [concat [lrange $moves 0 2] [lreverse [lrange $moves end-2 end]]] {
      puts [format "  %-8s %+6.1f ps against the mean  %s" $clock [expr {[lindex $shift 0] - $mean}] [lindex $shift 1]]
    }
  }
}

puts "clock_groups PASS $stage $corner: [join $summary_parts {; }]; $clock_nets clock nets wired and buffered"
