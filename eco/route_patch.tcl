source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# SCRATCH SESSION
# The router moves the wires of neighbours and clock trunks whatever their type, so every net
# but the touched ones is held here as special wiring: its shapes become special boxes and the
# router treats them as fixed. Only the routes of the touched nets leave this session.
set_thread_count $thread_count
read_lefs
read_def $build_dir/patched.def
set block [ord::get_db_block]

# The touched nets by class; an extended net lists its new pins
set touched [dict create]
set file [open $build_dir/touched_nets.txt]
foreach line [split [string trim [read $file]] "\n"] {
  set words [split $line " "]
  dict set touched [lindex $words 0] [lrange $words 1 end]
}
close $file

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $touched $name] && [lindex [dict get $touched $name] 0] ne "extended")} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route_patch: $held nets held as special wiring ($boxes boxes)"

# BRANCHES
# The new pins of an extended net are reached by a branch: a net of this session alone that
# joins them to the base net's driver. The splice adds its wires to the base net, which keeps
# its own. The router sees the driver pin's base wires as another net's, and the markers that it
# leaves between a branch and its own net are no violation once the two are one net again.
set branches [open $build_dir/branches.txt w]
set count 0
dict for {name entry} $touched {
  if {[lindex $entry 0] ne "extended"} {
    continue
  }
  set net [$block findNet $name]
  set new_pins {}
  foreach {inst_name pin_name} [lrange $entry 1 end] {
    lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
  }
  set tap {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap $iterm
    }
  }
  if {$tap eq {}} {
    error "route_patch: $name has no driver to branch from"
  }
  set branch [odb::dbNet_create $block eco_branch_[incr count]]
  foreach iterm [concat [list $tap] $new_pins] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts $branches "[$branch getName] $name"
}
close $branches
puts "route_patch: $count branches of extended nets to route"

# WINDOWS THAT NO DRC DRAW REACHED
# The sign-off DRC judges a draw of windows of about 10 um, and the map of the base layout's
# draws (ECO_DRC_MAP, written by scripts/drc_windows.py) leaves the draws empty for the windows
# that none reached. The patch is kept out of each such window by obstructions on its layers,
# unless a pin of a net to route lies in it.
if {![info exists ::env(ECO_DRC_MAP)] || $::env(ECO_DRC_MAP) eq ""} {
  error "route_patch: no DRC window map is given (ECO_DRC_MAP)"
}
set die [$block getDieArea]
set columns [expr {int(ceil([microns [$die dx]] / 10.0))}]
set rows [expr {int(ceil([microns [$die dy]] / 10.0))}]
set step_x [expr {double([$die dx]) / $columns}]
set step_y [expr {double([$die dy]) / $rows}]
set pinned [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    dict set pinned [list [expr {int([$box xMin] / $step_x)}] [expr {int([$box yMin] / $step_y)}]] 1
  }
}
set map [open $::env(ECO_DRC_MAP)]
set windows [dict create]
set blocked 0
foreach line [split [read $map] "\n"] {
  if {[string match #* $line] || [string match column,* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  lassign $fields column row
  if {[llength $fields] != 7 || ![string is integer -strict $column] || ![string is integer -strict $row] ||
      $column < 0 || $column >= $columns || $row < 0 || $row >= $rows || [dict exists $windows [list $column $row]]} {
    error "route_patch: $::env(ECO_DRC_MAP) has a line that is no window of the $columns x $rows grid: $line"
  }
  dict set windows [list $column $row] 1
  if {[string trim [lindex $fields 4]] ne "" || [dict exists $pinned [list $column $row]]} {
    continue
  }
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $eco_layer_min} {
      set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer [expr {round($column * $step_x)}] [expr {round($row * $step_y)}] \
        [expr {round(($column + 1) * $step_x)}] [expr {round(($row + 1) * $step_y)}]
    }
    if {[$layer getName] eq $eco_layer_max} {
      set inside 0
    }
  }
  incr blocked
}
close $map
if {[dict size $windows] != $columns * $rows} {
  error "route_patch: $::env(ECO_DRC_MAP) lists [dict size $windows] of the die's [expr {$columns * $rows}] windows"
}
puts "route_patch: $blocked windows that no DRC draw reached are closed to the patch ($::env(ECO_DRC_MAP))"

# ROUTING
# The patch keeps to the layers planned for it, so that every other layer stays as the base has it.
set_routing_layers -signal $eco_layer_min-$eco_layer_max
set_global_routing_layer_adjustment $eco_layer_min-$eco_layer_max 0.1
global_route -guide_file $build_dir/route_patch.guide -congestion_report_file $build_dir/route_patch_congestion.rpt
detailed_route -bottom_routing_layer $eco_layer_min -top_routing_layer $eco_layer_max \
  -output_drc $build_dir/route_patch_drc.rpt -verbose 1
write_def $build_dir/scratch.def
