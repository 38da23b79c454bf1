source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
  puts "hold_classes FAIL: $message"
  exit 1
}

# INPUTS
# HOLD_PARASITICS is a SPEF file, or the word placement for estimates from the cell positions.
foreach name {HOLD_DB HOLD_PARASITICS HOLD_CORNER FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(HOLD_CORNER)
set parasitics $::env(HOLD_PARASITICS)
set modes {func shift}
set sdc_dir [file dirname $::env(FLOW_SDC)]
set inputs [list $::env(HOLD_DB)]
foreach mode $modes {
  lappend inputs [file join $sdc_dir $mode.sdc]
}
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach file [concat $inputs [liberty_files $corner]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# DATABASE, MODES AND PARASITICS
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $::env(HOLD_DB)
set_wire_values
set ::clock_tree_built 1
set spef_option {}
if {$parasitics ne "placement"} {
  read_spef -name extracted $parasitics
  set spef_option {-spef extracted}
}
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner] {*}$spef_option
  if {[catch {read_sdc -mode $mode [file join $sdc_dir $mode.sdc]} message]} {
    fail "$mode.sdc: $message"
  }
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLASSES
# A unit is the top-level instance that a cell name begins with; a lane is g_lane[i].u_lane.
# A shift path ends on a scan input. It is timed in func too, because the case analysis on
# scan_en leaves the scan input's hold check in place.
proc unit_of {name} {
  if {[regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc path_class {start end} {
  if {[get_property $end is_port]} {
    return "output ports"
  }
  set end_cell [$end instance]
  if {[get_property $end_cell ref_name] eq $::sram_master} {
    return "SRAM inputs"
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return "shift paths"
  }
  if {[get_property $start is_port]} {
    switch -glob [get_full_name $start] {
      tap_* - freeze {return "tap ports"}
      apb_* {return "APB ports"}
      default {return "other ports"}
    }
  }
  set start_cell [$start instance]
  if {[get_property $start_cell ref_name] eq $::sram_master} {
    return "SRAM outputs"
  }
  if {[unit_of [get_full_name $start_cell]] eq [unit_of [get_full_name $end_cell]]} {
    return "in one unit"
  }
  return "across units"
}
set classes {"SRAM inputs" "tap ports" "APB ports" "in one unit" "across units" "shift paths" "SRAM outputs" "output ports" "other ports"}

# ENDPOINTS UNDER THE MARGIN
# Skew is the capture clock's late arrival less the launch clock's early one and the common
# path's credit. At a port the launch is the arrival at the pin, which is the reference pin's
# clock with the minimum input delay added. Data is the delay from there to the endpoint.
proc path_terms {path_end} {
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  if {[get_property $start is_port]} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set clock_pin [lindex [get_pins -of_objects [$start instance] -filter is_register_clock] 0]
    set launch [get_property $clock_pin arrival_min_rise]
  }
  set arrival [get_property [lindex $points end] arrival]
  set capture [expr {([$path_end target_clk_delay] + [$path_end crpr]) * 1e12}]
  set hold [expr {[$path_end margin] * 1e12}]
  return [list [expr {$capture - $launch}] [expr {$arrival - $launch}] $hold]
}

set found [dict create]
set worst [dict create]
foreach mode $modes {
  set path_ends [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    set key [get_full_name $end]
    dict lappend found $mode,$class [concat $slack [path_terms $path_end]]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $class]
    }
  }
}
foreach {key item} $worst {
  dict lappend found either,[lindex $item 1] [lindex $item 0]
}

# HOLD BUFFERS
# The repair names its buffers holdN. Each takes the class of the worst early path through it
# in either mode.
set buffers [dict create]
set untimed 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set path_ends [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    set class untimed
    incr untimed
  } else {
    set path_end [lindex $path_ends 0]
    set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  dict lappend buffers $class $area
  set hold_area [expr {$hold_area + $area}]
}
if {$untimed} {
  lappend classes untimed
}

# A database that the repair has been through records how many cells its hold step added.
set buffer_count [tcl::mathop::+ 0 {*}[lmap {class areas} $buffers {llength $areas}]]
set recorded [odb::dbIntProperty_find $block flow_hold_cells]
if {$recorded ne "NULL" && $buffer_count < [$recorded getValue]} {
  fail "$buffer_count buffers named holdN, fewer than the [$recorded getValue] that the repair recorded"
}
if {![dict size $worst] && !$buffer_count} {
  fail "no endpoint under $hold_margin ps and no hold buffer"
}

# REPORT
set stage [file rootname [file tail $::env(HOLD_DB)]]
# The means are taken over the endpoints of both modes.
puts [format "%-13s %17s %17s %9s %26s %17s" "" func shift either "mean under the margin" "hold buffers"]
puts [format "%-13s %8s %8s %8s %8s %9s %8s %8s %8s %8s %8s" class endpoints worst endpoints worst endpoints skew data hold count "area um2"]
foreach class $classes {
  set line [format "%-13s" $class]
  set terms {}
  foreach mode $modes {
    set items [expr {[dict exists $found $mode,$class] ? [dict get $found $mode,$class] : {}}]
    set slacks [lmap item $items {lindex $item 0}]
    set terms [concat $terms $items]
    append line [format " %8d %8s" [llength $items] \
      [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]]
  }
  append line [format " %9d" [expr {[dict exists $found either,$class] ? [llength [dict get $found either,$class]] : 0}]]
  foreach index {1 2 3} {
    set values [lmap item $terms {lindex $item $index}]
    append line [format " %8s" [expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}]]
  }
  set areas [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : {}}]
  append line [format " %8d %8.1f" [llength $areas] [tcl::mathop::+ 0.0 {*}$areas]]
  puts $line
}

puts [format "hold_classes PASS %s %s: %d endpoints under %d ps in some mode, %d hold buffers (%.1f um2), %d on no timed path" \
  $stage $corner [dict size $worst] $hold_margin $buffer_count $hold_area $untimed]
