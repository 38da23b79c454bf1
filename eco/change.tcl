source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "change FAIL: $message"
  exit 1
}

if {![info exists ::env(ECO_CHANGE)] || $::env(ECO_CHANGE) eq ""} {
  fail "no change is given (ECO_CHANGE=SCRIPT)"
}
set change $::env(ECO_CHANGE)
if {![file isfile $change]} {
  fail "the change $change is missing"
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# BASE
# The pins of every net and the master and place of every cell, as the routed layout has them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [cell_place $inst]
}

# COMMANDS OF A CHANGE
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

# The spare check counts a spare as used by its eco_function property.
proc take_spare {inst function} {
  $inst setDoNotTouch 0
  odb::dbStringProperty_create $inst eco_function $function
}

# CHANGE
# The change lists the nets it touched in eco_touched_list, one name a line.
set eco_touched_list $build_dir/change_nets.txt
file delete $eco_touched_list
source $change
if {![file isfile $eco_touched_list]} {
  fail "$change wrote no list of touched nets ($eco_touched_list)"
}
set listed [dict create]
set file [open $eco_touched_list]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 1} {
    fail "$eco_touched_list: '$line' is not one net name"
  }
  if {[llength $words]} {
    dict set listed [lindex $words 0] 1
  }
}
close $file

# METAL ONLY
# No cell may be added, removed, resized or moved.
set failures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend failures "cell $name is new"
  } elseif {[cell_place $inst] ne [dict get $base_cells $name]} {
    lappend failures "cell $name was [dict get $base_cells $name] and is [cell_place $inst]"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend failures "the layout holds [llength [$block getInsts]] cells, the base [dict size $base_cells]"
}

# TOUCHED NETS
# Every net whose pins changed must be listed, and every listed net must exist.
set touched [dict create]
set lost [dict create]
set gained [dict create]
set joined_cells [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  set existed [dict exists $base_pins $name]
  set before [expr {$existed ? [dict get $base_pins $name] : {}}]
  if {$existed && $pins eq $before} {
    if {[dict exists $listed $name]} {
      dict set touched $name $net
    }
    continue
  }
  if {![dict exists $listed $name]} {
    lappend failures "net $name changed its pins but is not in $eco_touched_list"
  }
  dict set touched $name $net
  foreach pin $before {
    if {$pin ni $pins} {
      dict set lost $name 1
      dict set joined_cells [lindex $pin 0] 1
    }
  }
  foreach pin $pins {
    if {$pin ni $before} {
      dict lappend gained $name $pin
      dict set joined_cells [lindex $pin 0] 1
    }
  }
}
dict for {name value} $listed {
  if {![dict exists $touched $name]} {
    lappend failures "$eco_touched_list lists $name, which is not in the layout"
  }
}
set removed 0
dict for {name pins} $base_pins {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}

# A spare whose pins moved must have been taken, or the spare check later finds it neither
# used nor untouched.
set taken 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_} [$inst getName]]} {
    continue
  }
  set used [expr {[odb::dbStringProperty_find $inst eco_function] ne "NULL"}]
  incr taken $used
  if {[dict exists $joined_cells [$inst getName]] && !$used} {
    lappend failures "spare [$inst getName] was joined without take_spare"
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "change FAIL: $failure"
  }
  fail "[llength $failures] faults in the change"
}

# PATCH LAYERS
# A net that lost a pin is routed again from nothing on the patch's layers, so its base wires
# must lie on them too. A net that only gained pins, or a listed net with no new pin, is routed
# again when its wires lie on those layers, and one with wires above them keeps them and gets
# a branch to each new pin.
set patch_layers {M1 V1}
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

set classes [dict create]
dict for {name net} $touched {
  if {![dict exists $base_pins $name]} {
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
    fail "$name loses a pin but has base wires on [lsort $outside], outside the patch's layers"
  }
  if {[llength $outside] && ![dict exists $gained $name]} {
    fail "$name gains no pin and has base wires on [lsort $outside], outside the patch's layers"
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

# TOUCHED NET LIST
# One line a net: name, class, and for an extended net its new pins as instance and pin
set touched_file [open $build_dir/touched_nets.txt w]
set counts [dict create new 0 rewired 0 rerouted 0 extended 0]
foreach name [lsort [dict keys $touched]] {
  set class [dict get $classes $name]
  dict incr counts $class
  set words [list $name $class]
  if {$class eq "extended"} {
    foreach pin [dict get $gained $name] {
      lappend words {*}$pin
    }
  }
  puts $touched_file [join $words " "]
}
close $touched_file

# ATTRIBUTES
# DEF carries neither dont_touch nor properties, so the finish step takes them from this list:
# the flow's own properties of the block, and every property of a cell.
proc property_entry {property} {
  set type [lindex {String Bool Int Double} [$property getType]]
  return [list $type [$property getName] [$property getValue]]
}
set attributes [open $build_dir/attributes.tcl w]
foreach property [odb::dbProperty_getProperties $block] {
  if {[string match flow_* [$property getName]]} {
    puts $attributes [list block_property {*}[property_entry $property]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $attributes [list inst_dont_touch [$inst getName]]
  }
  foreach property [odb::dbProperty_getProperties $inst] {
    puts $attributes [list inst_property [$inst getName] {*}[property_entry $property]]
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
puts "change: [dict size $touched] nets to route ([join [lmap {class count} $counts {format "%d %s" $count $class}] ", "]), $removed removed, $taken spares taken"
