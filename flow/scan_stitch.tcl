source [file dirname [info script]]/common.tcl

load_stage 4_spares
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Adds to each {x y item} its distance from a port.
proc distances {points port} {
  lassign [port_location $port] port_x port_y
  return [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $port_x) + abs([lindex $point 1] - $port_y)}]
  }]
}

# Halves a list of {x y item} along its longer side until no part holds more than limit.
proc split_clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 $half-1] $limit] [split_clusters [lrange $sorted $half end] $limit]]
}

unset_dont_touch [get_nets -of_objects [get_ports {scan_en scan_in* scan_out*}]]

# SCAN FLOPS
set segment [dict create]
foreach inst [all_registers -clock $scan_segment_clock -cells] {
  dict set segment [get_full_name $inst] 1
}
set core_flops {}
set segment_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set point [concat [centre $inst] $inst]
  if {[dict exists $segment [string map {\\ {}} [$inst getName]]]} {
    lappend segment_flops $point
  } else {
    lappend core_flops $point
  }
}
set flop_count [expr {[llength $core_flops] + [llength $segment_flops]}]
set base_length [expr {$flop_count / $scan_chain_count}]
set longer_chains [expr {$flop_count % $scan_chain_count}]
puts "Stitching $flop_count scan flops into $scan_chain_count chains of $base_length or [expr {$base_length + 1}]"

# CHAIN MEMBERS
# Chains take the flops in strips from west to east, chain 0 westmost, like their ports. The
# flops of the segment clock go whole into the chain whose strip holds their centre.
set segment_x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $segment_flops {lindex $point 0}]] / max(1, [llength $segment_flops])}]
set segment_rank 0
foreach point $core_flops {
  if {[lindex $point 0] < $segment_x} {
    incr segment_rank
  }
}
set lengths {}
set start 0
set segment_chain -1
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains ? 1 : 0)}]
  lappend lengths $length
  if {$segment_chain < 0 && [llength $segment_flops] > 0 && $segment_rank < $start + $length} {
    set segment_chain $chain
  }
  incr start $length
}
if {$segment_chain < 0 && [llength $segment_flops] > 0} {
  set segment_chain [expr {$scan_chain_count - 1}]
}
if {[llength $segment_flops] > [lindex $lengths $segment_chain]} {
  error "the $scan_segment_clock segment of [llength $segment_flops] flops is longer than a chain"
}
puts "The $scan_segment_clock segment of [llength $segment_flops] flops goes into chain $segment_chain"

set sorted [lsort -real -index 0 $core_flops]
set next 0
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $segment_chain} {
    set length [expr {$length - [llength $segment_flops]}]
  }
  set members [lrange $sorted $next [expr {$next + $length - 1}]]
  incr next $length

  # Away from scan_in through one half of the strip and back to scan_out through the other,
  # in the direction that starts and ends nearer to the two ports. The segment moves as one
  # item at its centre.
  if {$chain == $segment_chain} {
    set segment_y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $segment_flops {lindex $point 1}]] / [llength $segment_flops]}]
    lappend members [list $segment_x $segment_y SEGMENT]
  }
  set members [lsort -real -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set best {}
  foreach first [list [lrange $members 0 $half-1] [lrange $members $half end]] \
          second [list [lrange $members $half end] [lrange $members 0 $half-1]] {
    set outward [lsort -real -increasing -index 3 [distances $first "scan_in\[$chain\]"]]
    set homeward [lsort -real -decreasing -index 3 [distances $second "scan_out\[$chain\]"]]
    set cost [expr {[lindex $outward 0 3] + [lindex $homeward end 3]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost [concat $outward $homeward]]
    }
  }
  set order [lindex $best 1]

  # The flop nearest to scan_out closes the chain, wherever the turn left it. The segment neither
  # closes nor opens a chain: scan_in and scan_out are timed on core_clk in func, where the
  # segment's flops run on apb_clk.
  set closing [lsearch -all -inline -not -exact -index 2 $order SEGMENT]
  set nearest [lindex [lsort -real -index 3 [distances [lmap point $closing {lrange $point 0 2}] "scan_out\[$chain\]"]] 0]
  set order [concat [lsearch -all -inline -not -exact $order [lindex $order [lsearch -exact -index 2 $order [lindex $nearest 2]]]] [list $nearest]]
  if {[lindex $order 0 2] eq "SEGMENT"} {
    set order [concat [lrange $order 1 1] [lrange $order 0 0] [lrange $order 2 end]]
  }
  set flops {}
  foreach point $order {
    if {[lindex $point 2] eq "SEGMENT"} {
      foreach item [lsort -real -decreasing -index 1 $segment_flops] {
        lappend flops [lindex $item 2]
      }
    } else {
      lappend flops [lindex $point 2]
    }
  }
  lappend chains $flops
}

# STITCHING
set chain 0
foreach flops $chains {
  set scan_in [port_net "scan_in\[$chain\]"]
  lassign [port_location "scan_in\[$chain\]"] x y
  set first_net [odb::dbNet_create $block scan_in_${chain}_buffered]
  add_buffer $scan_port_buffer scan_in_buffer_$chain $scan_in $first_net $x [expr {$y - 2}]
  set previous $first_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  # The synthesized netlist ties scan_out low. The tie's buffer, or a new one, now takes the chain.
  set scan_out [port_net "scan_out\[$chain\]"]
  set driver {}
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [port_location "scan_out\[$chain\]"] x y
  if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    $driver setLocation [dbu $x] [dbu [expr {$y - 2}]]
  } else {
    if {$driver ne {}} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $scan_out} {
          $iterm disconnect
        }
      }
    }
    add_buffer $scan_port_buffer scan_out_buffer_$chain $previous $scan_out $x [expr {$y - 2}]
  }
  puts "Chain $chain: [llength $flops] flops"
  incr chain
}

# Tie cells that drove only the scan outputs go.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate, so it is given a tree of buffers by location,
# at most scan_enable_fanout loads a buffer.
set scan_enable [port_net scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads [concat [centre [$iterm getInst]] $iterm]
}
set level 0
# Buffers from the third level up drive wires across the die to the buffers below them, so
# they are the strong ones.
while {[llength $loads] > $scan_enable_fanout} {
  set master [expr {$level < 2 ? $scan_enable_buffer : $scan_enable_root_buffer}]
  set drivers {}
  set index 0
  foreach cluster [split_clusters $loads $scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    set buffer [add_buffer $master scan_en_buffer_${level}_$index $scan_enable $net $x $y]
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  set loads $drivers
  incr level
}
set root_net [odb::dbNet_create $block scan_en_root]
lassign [port_location scan_en] x y
add_buffer $scan_enable_root_buffer scan_en_buffer_root $scan_enable $root_net $x [expr {$y - 2}]
foreach point $loads {
  set iterm [lindex $point 2]
  $iterm disconnect
  $iterm connect $root_net
}
global_connect
puts "scan_en tree: $level levels below the root buffer"

# Repair would rebuild the tree with inverter pairs, so its nets are held as built.
foreach net [$block getNets] {
  if {[string match scan_en_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

save_stage 5_scan_stitch
