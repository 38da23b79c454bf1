source [file dirname [info script]]/common.tcl

load_stage 7_placed
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]


# TREE
# core_clk enters at the north centre, and the tree builder places its root in the centre channel.
# The apb_clk registers sit behind the test clock mux and get their tree there, beside the bridge.
# The spare flops are left out of the tree builder's sinks, and join the nearest leaf once the
# tree stands. As sinks of their own, in 46 groups over the die, they came with a tree whose
# register spread was 50.4 ps at sign-off; on the leaves, 41.9 ps.
# Each SRAM's clock gate is left out as well. The tree builder would hang it on a leaf with
# registers, 50 ps too late, so it is fed from a tap of its own once the tree stands.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
    [$inst findITerm CLK] disconnect
  }
}

set sram_gates {}
foreach sram [sram_instances] {
  set net [[$sram findITerm clk] getNet]
  set gate [expr {$net eq "NULL" ? {} : [net_driver $net]}]
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "[$sram getName]/clk is not driven by a clock gate of its own"
  }
  lappend sram_gates [list $sram $gate]
  [$gate findITerm CLK] disconnect
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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
set far_spares [dict create]
set leaf_spares [dict create]
foreach flop $spare_flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    if {$spare_leaf_max ne {} && [dict exists $leaf_spares [lindex $leaf 2]] && [dict get $leaf_spares [lindex $leaf 2]] >= $spare_leaf_max} {
      continue
    }
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $leaf 2]]
    }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  dict incr leaf_spares [lindex $best 1]
  if {$spare_clock_reach ne {} && [lindex $best 0] > [dbu $spare_clock_reach]} {
    dict lappend far_spares [lindex $best 1] $flop
  }
}
puts "Spare flops: [llength $spare_flops] on [llength $leaves] leaf nets"
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM's clock runs from a tap of the tree through a branch buffer where the tap is far,
# its clock gate and a leaf buffer that drives the pin, since the gate alone gives too slow an
# edge on the SRAM's 25 fF. Gate and leaf stand in front of the pin. Taps, the branch and the leaf
# size are chosen by timing, so that the SRAM's edge comes closest to sram_clock_lead ahead of the
# mean register arrival. The gate's enable then meets its setup at the gate's own, earlier, edge.
# A tap is a net between tree buffers alone, or these branch and gate inputs. A net that feeds
# registers would carry the SRAM's load into their arrivals.
proc sram_clock_cell {inst} {
  global clock_buffers sram_clock_cells
  return [expr {[[$inst getMaster] getName] in $clock_buffers || [$inst getName] in $sram_clock_cells}]
}

proc inner_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![sram_clock_cell [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Candidate taps for one gate: the tree's own buffers on ungated inner nets, direct within twice
# the reach and through a branch buffer within sram_branch_reach.
proc gate_taps {gate} {
  global sram_clock_reach sram_branch_reach clock_buffers sram_clock_cells
  lassign [centre $gate] x y
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || [$inst getName] in $sram_clock_cells} {
      continue
    }
    if {![ungated $inst] || ![inner_net [[$inst findITerm Y] getNet]]} {
      continue
    }
    lassign [centre $inst] tap_x tap_y
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance <= 2 * $sram_clock_reach} {
      lappend taps [list $inst direct]
    }
    if {$distance <= $sram_branch_reach} {
      lappend taps [list $inst branch]
    }
  }
  return $taps
}

# One choice of tap for the gate of entry, as {tap direct} or {tap branch}
proc feed_gate {entry choice} {
  lassign $entry sram gate leaf branch
  lassign $choice tap route
  set tap_net [[$tap findITerm Y] getNet]
  [$gate findITerm CLK] disconnect
  [$branch findITerm A] disconnect
  if {$route eq "direct"} {
    [$gate findITerm CLK] connect $tap_net
  } else {
    lassign [centre $tap] tap_x tap_y
    lassign [centre $gate] gate_x gate_y
    $branch setLocation [expr {($tap_x + $gate_x) / 2}] [expr {($tap_y + $gate_y) / 2}]
    [$branch findITerm A] connect $tap_net
    [$gate findITerm CLK] connect [[$branch findITerm Y] getNet]
  }
  estimate_parasitics -placement
}

proc size_leaf {entry master} {
  [lindex $entry 2] swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
}

set sram_clock_cells {}
set entries {}
set index 0
foreach pair $sram_gates {
  lassign $pair sram gate
  set pin_box [[$sram findITerm clk] getBBox]
  set outward [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set leaf_master [lindex $sram_clock_buffers 2]
  set leaf_width [[$db findMaster $leaf_master] getWidth]
  set gate_width [[$gate getMaster] getWidth]
  set leaf_x [expr {($outward > 0 ? [$pin_box xMax] : [$pin_box xMin] - $leaf_width) + $outward * [dbu [expr {$macro_halo + 0.5}]]}]
  set gate_x [expr {$outward > 0 ? $leaf_x + $leaf_width + [dbu 0.5] : $leaf_x - $gate_width - [dbu 0.5]}]
  $gate setLocation $gate_x [$pin_box yMin]

  set leaf [new_cell $leaf_master sram_clock_leaf_$index $leaf_x [$pin_box yMin]]
  set gated [clock_net sram_clock_gated_$index]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gated
  [$leaf findITerm A] connect $gated
  [$leaf findITerm Y] connect [[$sram findITerm clk] getNet]

  set branch [new_cell $sram_branch_buffer sram_clock_branch_$index $gate_x [$pin_box yMin]]
  [$branch findITerm Y] connect [clock_net sram_clock_branched_$index]
  lappend sram_clock_cells [$gate getName] [$branch getName]
  lappend entries [list $sram $gate $leaf $branch]
  incr index
}
global_connect
estimate_parasitics -placement

# The branches load the tree's upper nets, so the registers' mean is taken again each sweep.
set choices [dict create]
foreach sweep {1 2} {
  set target [expr {[mean_clock_arrival core_clk] - $sram_clock_lead}]
  foreach entry $entries {
    lassign $entry sram gate leaf branch
    set sram_pin [get_pins [$sram getName]/clk]
    set taps [gate_taps $gate]
    if {![llength $taps]} {
      error "no tap of the tree within $sram_branch_reach um of [$gate getName]"
    }
    set best {}
    foreach choice $taps {
      feed_gate $entry $choice
      foreach master $sram_clock_buffers {
        size_leaf $entry $master
        set miss [expr {abs([clock_arrival $sram_pin] - $target)}]
        # A branch costs a buffer and its power: it is taken only where it gains 2 ps
        if {[lindex $choice 1] eq "branch"} {
          set miss [expr {$miss + 2.0}]
        }
        if {$best eq {} || $miss < [lindex $best 0]} {
          set best [list $miss $choice $master]
        }
      }
    }
    feed_gate $entry [lindex $best 1]
    size_leaf $entry [lindex $best 2]
    dict set choices [$sram getName] [lindex $best 1]
  }
}

set target [expr {[mean_clock_arrival core_clk] - $sram_clock_lead}]
foreach entry $entries {
  lassign $entry sram gate leaf branch
  lassign [dict get $choices [$sram getName]] tap route
  if {$route eq "direct"} {
    set branch_net [[$branch findITerm Y] getNet]
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $branch_net
  }
  puts [format "SRAM %s: %.1f ps, aim %.1f ps, gate %s, leaf %s (%s), fed %s by %s" [$sram getName] \
    [clock_arrival [get_pins [$sram getName]/clk]] $target [$gate getName] [$leaf getName] [[$leaf getMaster] getName] \
    [expr {$route eq "direct" ? "directly" : "through a branch buffer"}] [$tap getName]]
}
estimate_parasitics -placement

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

# Spare flops farther than spare_clock_reach from every ungated leaf buffer, as in the channels
# of a row of single SRAMs, whose registers are all gated, get a buffer of their own beside
# them on that leaf, or the long wire slows their clock edge past the slew limit.
set index 0
dict for {leaf flops} $far_spares {
  set x 0
  set y 0
  foreach flop $flops {
    set box [$flop getBBox]
    incr x [expr {[$box xMin] / [llength $flops]}]
    incr y [expr {[$box yMin] / [llength $flops]}]
  }
  set buffer [new_cell $spare_clock_buffer spare_clock_buffer_$index $x $y]
  set net [clock_net spare_clock_net_$index]
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
  }
  incr index
}
if {$index > 0} {
  global_connect
  puts "Spare flops: $index buffers for groups over $spare_clock_reach um from their leaf"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 8_clock_tree
report_clock_arrivals 8_clock_tree
check_placed_design 8_clock_tree
save_stage 8_clock_tree
