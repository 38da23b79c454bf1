source [file dirname [info script]]/common.tcl

load_stage 7_placed
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# TREE
# core_clk enters at the north centre, and the tree builder places its root in the centre channel.
# The apb_clk registers sit behind the test clock mux and get their tree there, beside the bridge.
# Each SRAM gets a leaf buffer of its own, balanced with the registers.
# The spare flops are left out of the tree builder's sinks, and join the nearest leaf once the
# tree stands. As sinks of their own, in 46 groups over the die, they came with a tree whose
# register spread was 50.4 ps at sign-off; on the leaves, 41.9 ps.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
    [$inst findITerm CLK] disconnect
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM CLOCK LEAVES
# Each SRAM's leaf buffer is then fed from an ungated net of the tree nearby, and sized, so
# that the SRAM's edge comes closest to sram_clock_lead ahead of the mean register arrival.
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

# SPARE FLOPS ON THE LEAVES
# Each spare flop joins the nearest leaf net that is driven by a tree buffer, reaches the root
# through buffers alone and clocks registers, so that a later metal-only fix that needs a
# register rewires its D and Q only.
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq {} || [[$driver getMaster] getName] ni $clock_buffers || ![ungated $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
      set box [$driver getBBox]
      lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
      break
    }
  }
}
foreach flop $spare_flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $leaf 2]]
    }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
}
puts "Spare flops: [llength $spare_flops] on [llength $leaves] leaf nets"
estimate_parasitics -placement

# A tap is a net between tree buffers alone. A net that feeds a clock gate or a register would
# carry the SRAM leaf's load into their arrivals.
proc inner_net {net} {
  global clock_buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
      return 0
    }
  }
  return 1
}

# A leaf buffer stands halfway between its tap and its SRAM's clock pin, so that neither of its
# wires is longer than the reach. A long wire slows less from FF to SS than the tree's cells do,
# and the lead would then differ between the corners. The tree's own driver stays a candidate.
proc tree_taps {leaf reach} {
  global clock_buffers leaf_home
  lassign [dict get $leaf_home $leaf] home_x home_y
  set taps [list [net_driver [[$leaf findITerm A] getNet]]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in [concat $leaf $taps] || [[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set other [$inst getBBox]
    set distance [microns [expr {abs([$other xMin] - $home_x) + abs([$other yMin] - $home_y)}]]
    if {$distance <= 2 * $reach && [ungated $inst] && [inner_net [[$inst findITerm Y] getNet]]} {
      lappend taps $inst
    }
  }
  return $taps
}

proc feed_leaf {leaf tap} {
  global leaf_home
  lassign [dict get $leaf_home $leaf] home_x home_y
  set box [$tap getBBox]
  $leaf setLocation [expr {($home_x + [$box xMin]) / 2}] [expr {($home_y + [$box yMin]) / 2}]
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
set leaf_home [dict create]
foreach pair $leaves {
  lassign $pair sram leaf
  set pin_box [[$sram findITerm clk] getBBox]
  set outward [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set leaf_x [expr {($outward > 0 ? [$pin_box xMax] : [$pin_box xMin] - [[$leaf getMaster] getWidth]) + $outward * [dbu [expr {$macro_halo + 0.5}]]}]
  dict set leaf_home $leaf [list $leaf_x [$pin_box yMin]]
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

# SCAN ORDER BY LEAF
# The chains were stitched by location before the tree existed, and most links joined flops on
# two leaves, whose skew then took most of the hold buffers. Placement repair has put cells into
# some links, so a chain is taken as runs of flops joined directly, QN to SI. Each run keeps its
# first and last flop and now passes through one leaf's flops before the next.
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set scan_flops {}
set successor [dict create]
set has_predecessor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
      if {[dict exists $successor $driver]} {
        error "[$driver getName] drives two scan inputs"
      }
      dict set successor $driver $inst
      dict set has_predecessor $inst 1
    }
  }
}

set links_before 0
set links_after 0
set runs 0
foreach start $scan_flops {
  if {[dict exists $has_predecessor $start] || ![dict exists $successor $start]} {
    continue
  }
  set run [list $start]
  while {[dict exists $successor [lindex $run end]]} {
    lappend run [dict get $successor [lindex $run end]]
  }
  incr runs
  set first [lindex $run 0]
  set last [lindex $run end]
  set groups [dict create [clock_leaf $first] {}]
  foreach flop [lrange $run 1 end-1] {
    dict lappend groups [clock_leaf $flop] $flop
  }
  set tail_leaf [clock_leaf $last]
  set order [list $first]
  dict for {leaf members} $groups {
    if {$leaf ne $tail_leaf} {
      lappend order {*}$members
    }
  }
  if {[dict exists $groups $tail_leaf]} {
    lappend order {*}[dict get $groups $tail_leaf]
  }
  lappend order $last
  if {[lsort $order] ne [lsort $run]} {
    error "a scan run from [$first getName] lost flops in reordering"
  }
  for {set k 1} {$k < [llength $run]} {incr k} {
    incr links_before [expr {[clock_leaf [lindex $run $k]] ne [clock_leaf [lindex $run $k-1]]}]
    incr links_after [expr {[clock_leaf [lindex $order $k]] ne [clock_leaf [lindex $order $k-1]]}]
  }
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
  }
  for {set k 1} {$k < [llength $order]} {incr k} {
    [[lindex $order $k] findITerm SI] connect [[[lindex $order $k-1] findITerm QN] getNet]
  }
}
puts "Scan links between two leaves in $runs direct runs: $links_before before, $links_after after"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 8_clock_tree
report_clock_arrivals 8_clock_tree
check_placed_design 8_clock_tree
save_stage 8_clock_tree
