source [file dirname [info script]]/common.tcl

load_stage 7_placed
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# TREE
# core_clk enters at the north centre, and the tree builder places its root in the centre gap.
# The apb_clk registers sit behind the test clock mux and get their tree there, beside the bridge.
# Each SRAM gets a leaf buffer of its own, balanced with the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM CLOCK LEAVES
# Each SRAM's leaf buffer is then fed from the ungated net of the tree nearby, and sized, so
# that the SRAM's edge comes closest to sram_clock_lead ahead of the mean register arrival.
# Only nets between tree buffers are taken, so that no register's leaf gets a new load.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set inst [net_driver $net]
    if {$inst eq {} || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

proc inner_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc tree_taps {leaf reach} {
  global clock_buffers
  set box [$leaf getBBox]
  set taps {}
  set inst $leaf
  while {[set inst [net_driver [[$inst findITerm A] getNet]]] ne {} && [[$inst getMaster] getName] in $clock_buffers} {
    lappend taps $inst
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $leaf || [[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set other [$inst getBBox]
    set distance [microns [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]]
    if {$distance <= $reach && $inst ni $taps && [ungated $inst] && [inner_net [[$inst findITerm Y] getNet]]} {
      lappend taps $inst
    }
  }
  return $taps
}

proc feed_leaf {leaf tap} {
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect [[$tap findITerm Y] getNet]
  estimate_parasitics -placement
}

proc size_leaf {leaf master} {
  $leaf swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
}

set target [expr {[mean_clock_arrival core_clk] - $sram_clock_lead}]
set leaves {}
foreach sram [sram_instances] {
  set net [[$sram findITerm clk] getNet]
  set leaf [net_driver $net]
  if {$leaf eq {} || [llength [$net getITerms]] != 2 || ![ungated $leaf]} {
    error "[$sram getName]/clk is not alone on an ungated leaf of the tree"
  }
  lappend leaves [list $sram $leaf]
}

# Every candidate is tried and timed: first the taps at the present size, then the sizes on
# the best tap, then the taps once more. The SRAMs share taps, so a second sweep settles them.
foreach pair $leaves {
  lassign $pair sram leaf
  set pin_box [[$sram findITerm clk] getBBox]
  set outward [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set leaf_x [expr {($outward > 0 ? [$pin_box xMax] : [$pin_box xMin] - [[$leaf getMaster] getWidth]) + $outward * [dbu [expr {$macro_halo + 0.5}]]}]
  $leaf setLocation $leaf_x [$pin_box yMin]
}
foreach sweep {1 2} {
  foreach pair $leaves {
    lassign $pair sram leaf
    set sram_pin [get_pins [$sram getName]/clk]
    set taps [tree_taps $leaf $sram_clock_reach]
    foreach {choices action} [list $taps feed_leaf $sram_clock_buffers size_leaf $taps feed_leaf] {
      set best {}
      foreach choice $choices {
        $action $leaf $choice
        set miss [expr {abs([clock_arrival $sram_pin] - $target)}]
        if {$best eq {} || $miss < [lindex $best 0]} {
          set best [list $miss $choice]
        }
      }
      $action $leaf [lindex $best 1]
    }
  }
}
foreach pair $leaves {
  lassign $pair sram leaf
  puts [format "SRAM %s: %.1f ps, aim %.1f ps, leaf %s (%s) fed by %s" [$sram getName] [clock_arrival [get_pins [$sram getName]/clk]] \
    $target [$leaf getName] [[$leaf getMaster] getName] [[net_driver [[$leaf findITerm A] getNet]] getName]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 8_clock_tree
report_clock_arrivals 8_clock_tree
check_placed_design 8_clock_tree
save_stage 8_clock_tree
