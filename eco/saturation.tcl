source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] saturation_nets.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts scan_paths.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "saturation FAIL: $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# PATCH
# One entry a gate: name, spare kind, its inputs as pin and source, and the net it drives.
# A source is a net of the 1.1 netlist by role and polarity (saturation_nets.tcl), the old net
# on a register pin, a scan enable net, a chain link, or a net of the patch itself.
# The flags hold the complement of SATURATED on QN, as every register of the netlist does.
# A flag's D is the AOI21 of its set path, so that the clip nets reach D through four gates.
# Scan is folded into that gate's inputs: in shift the lane enable and the clear are forced
# off, and the hold input takes the chain's complement instead of QN, so D takes the chain bit.
set gates {
  clip_low_a   NOR2x1  {A {role clip_0 true} B {role clip_1 true}}             clip_low_a_n
  clip_low_b   NOR2x1  {A {role clip_2 true} B {role clip_3 true}}             clip_low_b_n
  clip_low     NAND2x1 {A {patch clip_low_a_n} B {patch clip_low_b_n}}         clip_low
  clip_high_a  NOR2x1  {A {role clip_4 true} B {role clip_5 true}}             clip_high_a_n
  clip_high_b  NOR2x1  {A {role clip_6 true} B {role clip_7 true}}             clip_high_b_n
  clip_high    NAND2x1 {A {patch clip_high_a_n} B {patch clip_high_b_n}}       clip_high
  clear_n      INVx2   {A {clear}}                                             clear_n
  clear_test   NOR2x1  {A {patch clear_n} B {scan_en}}                         clear_test
  status_n     NAND2x1 {A {role reset inverted} B {role is_status true}}       status_read_n
  id_low_n     INVx2   {A {register read_register_d_4}}                        id_low_n
  id_low       NOR2x1  {A {patch id_low_n} B {role is_id true}}                read_register_d_4
  id_high_n    NOR2x1  {A {register read_register_d_5} B {role is_id_out_of_reset true}} id_high_n
  id_high      INVx2   {A {patch id_high_n}}                                   read_register_d_5
}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend gates \
    lane_$lane    NAND2x1  [list A {role sat_enable true} B [list role lane_select_$lane true]] lane_enable_n_$lane \
    select_$lane  NOR2x1   [list A [list patch lane_enable_n_$lane] B {scan_en}] set_enable_$lane \
    set_$lane     OAI21x1  [list A1 {patch clip_low} A2 {patch clip_high} B [list patch set_enable_$lane]] set_n_$lane \
    next_$lane    AOI21x1  [list A1 [list patch hold_$lane] A2 [list patch set_n_$lane] B {patch clear_test}] flag_d_$lane \
    flag_$lane    DFFHQNx1 [list D [list patch flag_d_$lane]] flag_n_$lane \
    shift_n_$lane INVx2    {A {scan_en}} shift_n_$lane \
    scan_in_$lane INVx2    [list A [list chain $lane]] scan_in_n_$lane \
    hold_d_$lane  NAND2x1  [list A [list patch flag_n_$lane] B [list patch shift_n_$lane]] hold_d_$lane \
    hold_s_$lane  NAND2x1  [list A [list patch scan_in_n_$lane] B {scan_en}] hold_s_$lane \
    hold_m_$lane  NAND2x1  [list A [list patch hold_d_$lane] B [list patch hold_s_$lane]] hold_$lane \
    read_buffer_$lane BUFx2 [list A [list patch flag_n_$lane]] flag_read_n_$lane \
    chain_buffer_$lane BUFx2 [list A [list patch flag_n_$lane]] flag_chain_n_$lane \
    read_old_$lane INVx2   [list A [list register read_register_d_[expr {8 + $lane}]]] read_old_n_$lane \
    read_$lane    OAI21x1  [list A1 {patch status_read_n} A2 [list patch flag_read_n_$lane] B [list patch read_old_n_$lane]] read_register_d_[expr {8 + $lane}]
}

# Register pins whose D moves to a patch net, by the patch net's name
set rewired {
  read_register_d_4  {u_ctrl.read_register_q[4]$_DFF_P_}
  read_register_d_5  {u_ctrl.read_register_q[5]$_DFF_P_}
  read_register_d_8  {u_ctrl.read_register_q[8]$_DFF_P_}
  read_register_d_9  {u_ctrl.read_register_q[9]$_DFF_P_}
  read_register_d_10 {u_ctrl.read_register_q[10]$_DFF_P_}
}

# NETS BY ROLE
# Candidates of a role are the nets of the wanted polarity; the one whose driver lies nearest
# the gate is taken.
proc role_candidates {role polarity} {
  global eco_nets block
  if {![dict exists $eco_nets $role]} {
    fail "role $role is not in saturation_nets.tcl"
  }
  set found {}
  foreach entry [dict get $eco_nets $role] {
    lassign $entry name found_polarity
    if {$found_polarity ne $polarity} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "net $name of role $role is not in the database"
    }
    lappend found $net
  }
  if {![llength $found]} {
    fail "no net of role $role with polarity $polarity"
  }
  return $found
}

proc nearest_net {nets point} {
  set best {}
  foreach net $nets {
    set driver [net_driver $net]
    set where [expr {$driver eq "NULL" ? $point : [centre $driver]}]
    set gap [distance $where $point]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  return [lindex $best 1]
}

# Register D pins and the old nets on them
set old_nets [dict create]
dict for {patch_net inst_name} $rewired {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "register $inst_name is missing"
  }
  dict set old_nets $patch_net [[$inst findITerm D] getNet]
}

# Scan enable nets: the leaf nets of the scan_en tree
set scan_nets {}
foreach candidate [role_candidates scan_en true] {
  if {[net_driver $candidate] ne "NULL"} {
    lappend scan_nets $candidate
  }
}

set clear_net [[[$block findInst $eco_clear_gate] findITerm ENA] getNet]

# SPARES
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> kind
    dict lappend spares $kind $inst
  }
}

# ANCHORS
# A gate is placed at the nearest free spare of its kind to the mean of what it joins: the
# drivers of its 1.1 nets, the registers it feeds and the other gates of the patch. The means
# are taken a few times over, so that gates joined only to the patch settle between their
# neighbours.
proc source_point {source} {
  global block old_nets clear_net eco_nets
  switch [lindex $source 0] {
    role {
      set nets [role_candidates [lindex $source 1] [lindex $source 2]]
      set driver [net_driver [lindex $nets 0]]
      return [centre $driver]
    }
    register {
      return [centre [net_driver [dict get $old_nets [lindex $source 1]]]]
    }
    clear {
      return [centre [net_driver $clear_net]]
    }
  }
  return {}
}

set outputs [dict create]
foreach {name kind inputs output} $gates {
  dict set outputs $output $name
}
set point [dict create]
set fixed [dict create]
foreach {name kind inputs output} $gates {
  set points {}
  foreach {pin source} $inputs {
    set where [source_point $source]
    if {$where ne {}} {
      lappend points $where
    }
  }
  if {[dict exists $rewired $output]} {
    lappend points [centre [$block findInst [dict get $rewired $output]]]
  }
  dict set fixed $name $points
  dict set point $name {0 0}
}
proc mean {points} {
  set x 0
  set y 0
  foreach item $points {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set all_fixed {}
dict for {name points} $fixed {
  lappend all_fixed {*}$points
}
set middle [mean $all_fixed]
dict for {name points} $fixed {
  dict set point $name [expr {[llength $points] ? [mean $points] : $middle}]
}
for {set round 0} {$round < 8} {incr round} {
  foreach {name kind inputs output} $gates {
    set points [dict get $fixed $name]
    foreach {pin source} $inputs {
      if {[lindex $source 0] eq "patch"} {
        lappend points [dict get $point [dict get $outputs [lindex $source 1]]]
      }
    }
    foreach {other other_kind other_inputs other_output} $gates {
      foreach {pin source} $other_inputs {
        if {$source eq [list patch $output]} {
          lappend points [dict get $point $other]
        }
      }
    }
    dict set point $name [mean $points]
  }
}

# ALLOCATION
# The clip logic comes first, next to the clip nets, whose paths are the ones with the least
# slack. Then the flops, one group each, and the gates on a flag's set path take the spares
# nearest its flop, so that the path stays within one group. The read logic takes those
# nearest its anchors, and a flag's slow gates (the lane select and the scan side of its
# multiplexer) what is left near the flop.
proc home_of {name} {
  global chosen
  if {[regexp {^(lane|select|set|next|shift_n|scan_in|hold_d|hold_s|hold_m|read_buffer|chain_buffer)_(\d)$} $name -> stage lane]} {
    return [centre [dict get $chosen flag_$lane]]
  }
  return {}
}

set kinds [dict create]
foreach {name kind inputs output} $gates {
  dict set kinds $name $kind
}
set names {}
lappend names clip_low_a clip_low_b clip_low clip_high_a clip_high_b clip_high
foreach stages {{flag} {set next} {}} {
  if {$stages eq {}} {
    lappend names clear_n clear_test status_n id_low_n id_low id_high_n id_high read_old_0 read_0 read_old_1 read_1 \
      read_old_2 read_2
  }
  for {set lane 0} {$lane < 3} {incr lane} {
    foreach stage $stages {
      lappend names ${stage}_$lane
    }
  }
}
for {set lane 0} {$lane < 3} {incr lane} {
  foreach stage {hold_m hold_d hold_s read_buffer chain_buffer lane select shift_n scan_in} {
    lappend names ${stage}_$lane
  }
}
set order {}
foreach name $names {
  lappend order $name [dict get $kinds $name]
}
if {[llength $names] != [dict size $kinds]} {
  fail "the allocation order holds [llength $names] of [dict size $kinds] gates"
}


# A group can take a flag only if the gates of its set path are still free there
proc holds_set_path {group} {
  global spares used
  foreach {kind count} {OAI21x1 1 AOI21x1 1} {
    set free 0
    foreach inst [dict get $spares $kind] {
      if {[string match ${group}_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
        incr free
      }
    }
    if {$free < $count} {
      return 0
    }
  }
  return 1
}

set used [dict create]
set chosen [dict create]
set flag_groups {}
# A flop's set path is its critical one, so the flops go as near the clip logic's last gates
# as free groups allow.
foreach {name kind} $order {
  if {[string match scan_in_* $name]} {
    continue
  }
  set target [home_of $name]
  if {[string match DFF* $kind]} {
    set target [mean [list [centre [dict get $chosen clip_low]] [centre [dict get $chosen clip_high]]]]
  } elseif {$target eq {}} {
    set target [dict get $point $name]
  }
  set best {}
  foreach inst [dict get $spares $kind] {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    if {[dict exists $used [$inst getName]] || ([string match DFF* $kind] && ($group in $flag_groups || ![holds_set_path $group]))} {
      continue
    }
    set gap [distance [centre $inst] $target]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst $group]
    }
  }
  if {$best eq {}} {
    fail "no free spare $kind for $name"
  }
  lassign $best gap inst group
  if {[string match DFF* $kind]} {
    lappend flag_groups $group
  }
  dict set used [$inst getName] $name
  dict set chosen $name $inst
}

# PATCH LAYERS
set patch_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $eco_layer_min} {
    set inside 1
  }
  if {$inside && [$layer getType] in {ROUTING CUT}} {
    lappend patch_layers [$layer getName]
  }
  if {[$layer getName] eq $eco_layer_max} {
    set inside 0
  }
}
lappend patch_layers M1 V1
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
proc wire_layers {wire} {
  global shape iterator
  set found [dict create]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set found [[$via getBottomLayer] getName] 1
      dict set found [[$via getTopLayer] getName] 1
    } else {
      dict set found [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $found]
}

proc within_patch_layers {net} {
  global patch_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  foreach layer [wire_layers $wire] {
    if {$layer ni $patch_layers} {
      return 0
    }
  }
  return 1
}

# SCAN LINKS
# Each flag joins a chain of the shorter length just ahead of the nearest scan flop, and each
# flag takes a chain of its own.
proc chain_members {} {
  global block scan_chain_count
  set members [dict create]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1 || [string match scan_out* [lindex $loads 0 0]]} {
        break
      }
      set inst [lindex $loads 0 0]
      dict set members [$inst getName] $chain
      incr count
      set net [[$inst findITerm QN] getNet]
    }
    dict set members chain_length_$chain $count
  }
  return $members
}
set members [chain_members]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [dict get $members chain_length_$chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set free_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[lindex $lengths $chain] == $shortest} {
    lappend free_chains $chain
  }
}
puts "Chain lengths: $lengths"

# The link net loses that flop's SI, so it is routed again and must lie on the patch's layers.
# Both wires of the link count: from the flop ahead of it, whose weak scan output then drives
# the link to the flag, and from the flag to the flop. A flop on another leaf counts as
# eco_leaf_penalty um farther, since the clock skew between leaves eats into the hold margin
# of the short link from the flag to that flop.
set links [dict create]
for {set lane 0} {$lane < 3} {incr lane} {
  set flop [dict get $chosen flag_$lane]
  set leaf [[$flop findITerm CLK] getNet]
  set best {}
  foreach {name chain} $members {
    if {[string match chain_length_* $name] || $chain ni $free_chains} {
      continue
    }
    set inst [$block findInst $name]
    set link [[$inst findITerm SI] getNet]
    if {![within_patch_layers $link] || [net_driver $link] eq "NULL"} {
      continue
    }
    set gap [expr {[distance [centre $inst] [centre $flop]] + [distance [centre [net_driver $link]] [centre $flop]]}]
    if {[[$inst findITerm CLK] getNet] ne $leaf} {
      incr gap [dbu $eco_leaf_penalty]
    }
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  set next_flop [lindex $best 1]
  set chain [dict get $members [$next_flop getName]]
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  dict set links $lane [list $chain $next_flop [[$next_flop findITerm SI] getNet]]
  set same [expr {[[$next_flop findITerm CLK] getNet] eq $leaf ? "its own leaf" : "leaf [[[$next_flop findITerm CLK] getNet] getName]"}]
  set link [[$next_flop findITerm SI] getNet]
  puts [format "Flag %d joins chain %d after %s, %.1f um away, and ahead of %s, %.1f um away on %s" $lane $chain \
    [[net_driver $link] getName] [microns [distance [centre [net_driver $link]] [centre $flop]]] \
    [$next_flop getName] [microns [distance [centre $next_flop] [centre $flop]]] $same]
}

# The scan input inverter of each flag stands by the flop ahead of it in the chain: the 1.1 net
# there gains only a short wire and one inverter input, which leaves the functional loads of
# that net as they were, and the inverter drives the link to the flag.
for {set lane 0} {$lane < 3} {incr lane} {
  set target [centre [net_driver [lindex [dict get $links $lane] 2]]]
  set best {}
  foreach inst [dict get $spares INVx2] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set gap [distance [centre $inst] $target]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq {}} {
    fail "no free spare INVx2 for scan_in_$lane"
  }
  lassign $best gap inst
  dict set used [$inst getName] scan_in_$lane
  dict set chosen scan_in_$lane $inst
  puts [format "Scan input of flag %d: %s, %.1f um from the flop ahead" $lane [$inst getName] [microns $gap]]
}

# CONNECTIONS
# A dont_touch net (ties, the scan enable tree) stays so; it is released only while a pin
# joins or leaves it.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# A touched net is new, or one that lost a pin and is routed again from nothing, or one that
# only gained pins: that one keeps its 1.1 wires, and the router adds a branch to each new pin.
set touched [dict create]
set lost [dict create]
set gained [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
proc lose {net} {
  global lost
  touch $net
  dict set lost [$net getName] 1
}
proc gain {net iterm} {
  global gained
  touch $net
  dict lappend gained [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set patch_nets [dict create]
foreach {name kind inputs output} $gates {
  set net [odb::dbNet_create $block eco_$output]
  dict set patch_nets $output $net
  touch $net
}

foreach {name kind inputs output} $gates {
  set inst [dict get $chosen $name]
  set where [centre $inst]
  $inst setDoNotTouch 0
  foreach {pin source} $inputs {
    switch [lindex $source 0] {
      role {
        set net [nearest_net [role_candidates [lindex $source 1] [lindex $source 2]] $where]
      }
      register {
        set net [dict get $old_nets [lindex $source 1]]
      }
      patch {
        set net [dict get $patch_nets [lindex $source 1]]
      }
      clear {
        set net $clear_net
      }
      scan_en {
        set net [nearest_net $scan_nets $where]
      }
      chain {
        set net [lindex [dict get $links [lindex $source 1]] 2]
      }
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      lose $tie
      detach $iterm
    }
    attach $iterm $net
    gain $net $iterm
  }
  set output_pin [expr {[string match DFF* $kind] ? "QN" : "Y"}]
  attach [$inst findITerm $output_pin] [dict get $patch_nets $output]
  odb::dbStringProperty_create $inst eco_function $name
}

# Registers whose D takes a patch net
dict for {patch_net inst_name} $rewired {
  set iterm [[$block findInst $inst_name] findITerm D]
  lose [$iterm getNet]
  detach $iterm
  attach $iterm [dict get $patch_nets $patch_net]
}

# The scan flop after each flag now shifts from the flag
dict for {lane link} $links {
  lassign $link chain next_flop old_net
  set iterm [$next_flop findITerm SI]
  lose $old_net
  detach $iterm
  attach $iterm [dict get $patch_nets flag_chain_n_$lane]
}

# WIRES
# A net that lost a pin is routed again from nothing, on the patch's layers alone, so its 1.1
# wires must lie on those layers too.
# A net that only gained pins is routed again too when its 1.1 wires lie on the patch's
# layers; one with wires above them keeps them and gets branches.
set classes [dict create]
dict for {name net} $touched {
  if {[string match eco_* $name]} {
    dict set classes $name new
    continue
  }
  set wire [$net getWire]
  set outside {}
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {$layer ni $patch_layers} {
        lappend outside $layer
      }
    }
  }
  if {[llength $outside] && [dict exists $lost $name]} {
    fail "$name loses a pin but has 1.1 wires on [lsort $outside], outside the patch's layers"
  }
  if {[llength $outside]} {
    dict set classes $name extended
    continue
  }
  dict set classes $name [expr {[dict exists $lost $name] ? "rewired" : "rerouted"}]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}

# REPORT
set report [open $build_dir/saturation_patch.rpt w]
puts $report "# gate kind spare x_um y_um"
foreach {name kind inputs output} $gates {
  set inst [dict get $chosen $name]
  lassign [centre $inst] x y
  puts $report [format "%s %s %s %.2f %.2f" $name $kind [$inst getName] [microns $x] [microns $y]]
}
dict for {lane link} $links {
  puts $report "# flag $lane: chain [lindex $link 0], ahead of [[lindex $link 1] getName]"
}
puts $report "# touched nets: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "touched $name [dict get $classes $name]"
}
close $report

# One line a net: name, class, and for an extended net its new pins as instance and pin
set touched_file [open $build_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set words [list $name [dict get $classes $name]]
  if {[dict get $classes $name] eq "extended"} {
    foreach pin [dict get $gained $name] {
      lappend words {*}$pin
    }
  }
  puts $touched_file [join $words " "]
}
close $touched_file

# DEF carries neither dont_touch nor properties, so the finish step takes them from this list
set attributes [open $build_dir/attributes.tcl w]
foreach {type name} {Double flow_start_utilization Double flow_centre_x Int flow_hold_cells} {
  set found [odb::db${type}Property_find $block $name]
  if {$found ne "NULL"} {
    puts $attributes [list block_property $type $name [$found getValue]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $attributes [list inst_dont_touch [$inst getName]]
  }
  foreach property {spare_class eco_function} {
    set found [odb::dbStringProperty_find $inst $property]
    if {$found ne "NULL"} {
      puts $attributes [list inst_property [$inst getName] $property [$found getValue]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $attributes [list net_dont_touch [$net getName]]
  }
}
close $attributes

write_db $build_dir/patched.odb
write_def $build_dir/patched.def
puts "saturation: [expr {[llength $gates] / 4}] spare cells joined, [dict size $touched] nets to route"
