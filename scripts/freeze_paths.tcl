source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "freeze_paths failure: $message"
}

proc stop {message} {
  puts "freeze_paths FAIL: $message"
  exit 1
}

# INPUTS
foreach name {FREEZE_DB FREEZE_SPEF FLOW_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

# DATABASE AND PARASITICS
load_routed $::env(FREEZE_DB) $::env(FREEZE_SPEF) SS

foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {^\[?(warning|error)} $line]} {
    fail "constraint: $line"
  }
}

# Inputs that nothing reads and adder outputs left open have no parasitics, and no load either.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [regexp {^Found} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {![unread_input $name]} {
      lappend unannotated $name
    }
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  stop "the parasitic annotation report could not be read"
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics in $::env(FREEZE_SPEF) ([lrange $unannotated 0 3])"
}

# TRACING
# One cycle forward from some pins: every endpoint reached with case analysis applied, sorted by
# the kind of pin it is. Scan inputs are listed apart, since scan_en holds them off in func.
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin lib_pin_name]
  if {[get_property $cell ref_name] eq $::sram_master} {
    return [expr {$name in {ce_in we_in} ? "SRAM CE/WE" : "SRAM address/data"}]
  }
  if {[get_property $cell is_clock_gate]} {
    return [expr {$name eq "ENA" ? "clock-gate enable" : "scan input"}]
  }
  if {[get_property $cell is_sequential]} {
    return [expr {$name eq "D" ? "register" : "scan input"}]
  }
  return other
}

proc reach {from} {
  set found [dict create]
  foreach pin [get_fanout -from $from -endpoints_only -trace_arcs enabled] {
    dict lappend found [endpoint_kind $pin] $pin
  }
  return $found
}

proc outputs {cells} {
  return [get_pins -of_objects $cells -filter "direction == output"]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc register_of {pin} {
  return [get_cells -of_objects $pin]
}

# WORST SLACK
# The worst path from the start set to each endpoint, at setup and at hold. An endpoint that
# the report leaves out has no timed path from these starts.
proc slacks {from to side} {
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay $side -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 1 -no_line_splits
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

# One row of the report for a set of endpoints reached from one set of starts, and its worst
# paths in the report file.
set rows {}
set details {}
set group_starts [dict create]
set group_ends [dict create]
proc measure {group kind stage from to} {
  global rows group_starts group_ends
  foreach object $from {
    dict set group_starts [get_full_name $object] $group
  }
  foreach pin $to {
    dict set group_ends [get_full_name $pin] $group
  }
  set setup [slacks $from $to max]
  set hold [slacks $from $to min]
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -digits 1
    append ::details "GROUP $group, $kind ($side)\n" [sta::redirect_string_end] "\n"
  }
  set missing [lmap name [names $to] {expr {[dict exists $setup $name] ? [continue] : $name}}]
  set worst_setup [expr {[dict size $setup] ? [tcl::mathfunc::min {*}[dict values $setup]] : "none"}]
  set worst_hold [expr {[dict size $hold] ? [tcl::mathfunc::min {*}[dict values $hold]] : "none"}]
  lappend rows [list $group $kind $stage [llength $to] $worst_setup $worst_hold]
  if {[llength $to] == 0 || [dict size $setup] == 0} {
    fail "$group, $kind: no timed path"
  }
  if {[llength $missing] > 0} {
    fail "$group, $kind: [llength $missing] endpoints without a timed setup path ([lrange $missing 0 3])"
  }
  foreach {side slack} [list setup $worst_setup hold $worst_hold] {
    if {$slack ne "none" && $slack < 0} {
      fail "$group, $kind: $side slack $slack ps"
    }
  }
}

# FREEZE STAGES
# A register of the next stage is one whose D input is fed by the current stage and by at most one
# other register (the core reset), and not by itself. Everything else the stage reaches is held
# by it.
set port [get_ports freeze]
set first [reach $port]
if {![dict exists $first register]} {
  stop "the freeze port reaches no register"
}
set stage_cells [list [lsort -unique [lmap pin [dict get $first register] {register_of $pin}]]]
measure port "port register" 0 $port [dict get $first register]
puts "freeze_paths stage 1: [llength [lindex $stage_cells 0]] port register: [names [lindex $stage_cells 0]]"

set freeze_cells [dict create]
foreach cell [lindex $stage_cells 0] {
  dict set freeze_cells [get_full_name $cell] 1
}
set scan_inputs 0
set reached [dict create]
set stage 1
while {1} {
  set cells [lindex $stage_cells end]
  set found [reach [outputs $cells]]
  set copies {}
  set copy_pins {}
  set other_inputs {}
  set enables {}
  foreach pin [expr {[dict exists $found register] ? [dict get $found register] : {}}] {
    set cell [register_of $pin]
    set feeding [lsort -unique [names [lmap start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {register_of $start}]]]
    set previous [lmap name $feeding {expr {$name in [names $cells] ? $name : [continue]}}]
    set others [lmap name $feeding {expr {$name in [names $cells] ? [continue] : $name}}]
    if {[llength $previous] > 0 && [llength $others] <= 1 && [get_full_name $cell] ni $feeding
        && ![dict exists $freeze_cells [get_full_name $cell]]} {
      lappend copies $cell
      lappend copy_pins $pin
      lappend other_inputs {*}$others
    } else {
      lappend enables $pin
    }
  }
  dict set found register $enables
  if {[dict exists $found "scan input"]} {
    incr scan_inputs [llength [dict get $found "scan input"]]
    dict unset found "scan input"
  }
  dict for {kind pins} $found {
    dict lappend reached $kind [list $stage $cells $pins]
  }
  if {![llength $copies]} {
    break
  }
  incr stage
  puts [format "freeze_paths stage %d: %d registers behind stage %d, other input %s: %s" $stage [llength $copies] \
    [expr {$stage - 1}] [expr {[llength $other_inputs] ? [lsort -unique $other_inputs] : "none"}] [names $copies]]
  dict lappend reached "freeze copy" [list [expr {$stage - 1}] $cells $copy_pins]
  foreach cell $copies {
    dict set freeze_cells [get_full_name $cell] 1
  }
  lappend stage_cells $copies
  if {$stage > 3} {
    fail "freeze passes $stage register stages, more than three"
    break
  }
}

foreach kind {"freeze copy" register "clock-gate enable" "SRAM CE/WE" "SRAM address/data" "output port" other} {
  if {![dict exists $reached $kind]} {
    continue
  }
  set from {}
  set to {}
  set levels {}
  foreach entry [dict get $reached $kind] {
    lassign $entry level cells pins
    if {[llength $pins]} {
      lappend levels $level
      lappend from {*}$cells
      lappend to {*}$pins
    }
  }
  if {[llength $to]} {
    set label [expr {$kind eq "register" ? "register enable/data" : $kind}]
    measure stages $label [join [lsort -unique $levels] ,] [lsort -unique $from] $to
  }
}
foreach kind {register "clock-gate enable" "SRAM CE/WE"} {
  if {![dict exists $reached $kind] || ![llength [concat {*}[lmap entry [dict get $reached $kind] {lindex $entry 2}]]]} {
    fail "the freeze stages reach no [expr {$kind eq "register" ? "register enable" : $kind}]"
  }
}

# Every SRAM's chip enable must be held.
set srams [sram_instances]
set enabled [dict create]
if {[dict exists $reached "SRAM CE/WE"]} {
  foreach entry [dict get $reached "SRAM CE/WE"] {
    foreach pin [lindex $entry 2] {
      if {[get_property $pin lib_pin_name] eq "ce_in"} {
        dict set enabled [get_full_name [register_of $pin]] 1
      }
    }
  }
}
if {[dict size $enabled] != [llength $srams] || ![llength $srams]} {
  fail "freeze reaches the chip enable of [dict size $enabled] of [llength $srams] SRAMs"
}

# And so must each SRAM's own clock gate, found from its clock pin through the leaf buffer.
proc sram_gate {sram} {
  set iterm [$sram findITerm clk]
  while {[$iterm getNet] ne "NULL"} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [get_full_name [get_cells [$driver getName]]]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
  }
  return {}
}

set held_gates [dict create]
if {[dict exists $reached "clock-gate enable"]} {
  foreach entry [dict get $reached "clock-gate enable"] {
    foreach pin [lindex $entry 2] {
      dict set held_gates [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set gated 0
foreach inst $srams {
  set gate [sram_gate $inst]
  if {$gate ne {} && [dict exists $held_gates $gate]} {
    incr gated
  }
}
puts "freeze_paths SRAM clock gates held: $gated of [llength $srams]"
if {$gated != [llength $srams]} {
  fail "freeze reaches the clock gate of $gated of [llength $srams] SRAMs"
}

# LEAD-VECTOR BROADCAST
# The capture stack and the lanes are found from the hierarchy in the instance names, as the
# floorplan finds its stacks. Register stages are followed from the capture SRAMs' read data until
# one reaches lane registers.
set capture {}
set lanes [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {[string match -nocase *capture* $name]} {
    lappend capture [get_cells $name]
  } elseif {[regexp -nocase {lanes?[_\\\[]*([0-9]+)} $name -> lane]} {
    dict set lanes $lane 0
  }
}
if {![llength $capture] || ![dict size $lanes]} {
  stop "no capture stack ([llength $capture] SRAMs) or no lanes ([dict size $lanes])"
}

set from $capture
set seen [dict create]
set lane_pins [dict create]
for {set level 1} {$level <= 3 && ![dict size $lane_pins]} {incr level} {
  set found [reach [outputs $from]]
  set pins {}
  set next {}
  foreach pin [expr {[dict exists $found register] ? [dict get $found register] : {}}] {
    set cell [register_of $pin]
    set name [get_full_name $cell]
    if {[regexp -nocase {lanes?[_\\\[]*([0-9]+)} $name -> lane]} {
      dict lappend lane_pins $lane $pin
    } else {
      lappend pins $pin
    }
    if {![dict exists $seen $name]} {
      dict set seen $name $level
      lappend next $cell
    }
  }
  if {[llength $pins]} {
    measure broadcast [expr {$level == 1 ? "read data register" : "fetch register"}] $level $from $pins
  }
  dict for {lane pins} $lane_pins {
    measure broadcast "lane $lane first register" $level $from $pins
  }
  set from $next
}
dict for {lane count} $lanes {
  if {![dict exists $lane_pins $lane]} {
    fail "lane $lane has no first register within three register stages of the capture read data"
  }
}

# EXCEPTIONS
# The constraints as loaded are written out, and each exception among them is evaluated again
# with its objects. It touches these paths when its -from names one of their starts or clocks,
# each of its -through lists has a pin on one of them, and its -to names one of their ends or
# clocks; a missing option matches anything.
set group_end_cells [dict create]
set group_clocks [dict create]
foreach name [dict keys $group_ends] {
  # A port, such as the scan_out behind the last flop of a chain, ends no register
  if {[llength [get_ports -quiet $name]]} {
    continue
  }
  dict set group_end_cells [get_full_name [register_of [get_pins $name]]] 1
}
foreach name [concat [dict keys $group_starts] [dict keys $group_end_cells]] {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    set cell [register_of [get_fanout -from [get_ports $name] -endpoints_only -trace_arcs enabled]]
  }
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    foreach clock [get_property $pin clocks] {
      dict set group_clocks [get_name $clock] 1
    }
  }
}

proc on_group_path {pin} {
  global group_starts group_ends
  set starts 0
  foreach start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {
    set name [expr {[get_property $start is_port] ? [get_full_name $start] : [get_full_name [register_of $start]]}]
    if {[dict exists $group_starts $name]} {
      set starts 1
      break
    }
  }
  if {!$starts} {
    return 0
  }
  foreach end [get_fanout -from $pin -endpoints_only -trace_arcs enabled] {
    if {[dict exists $group_ends [get_full_name $end]]} {
      return 1
    }
  }
  return 0
}

proc matches {objects side} {
  global group_starts group_ends group_end_cells group_clocks
  foreach object $objects {
    set type [sta::object_type $object]
    if {$type eq "Clock"} {
      if {[dict exists $group_clocks [get_name $object]]} {
        return 1
      }
      continue
    }
    set name [get_full_name $object]
    switch -- $side/$type {
      from/Instance - from/Port - to/Port {
        set hit [dict exists [expr {$side eq "from" ? $group_starts : $group_ends}] $name]
      }
      from/Pin {
        set hit [expr {[dict exists $group_starts $name] || [dict exists $group_starts [get_full_name [register_of $object]]]}]
      }
      to/Pin {
        set hit [dict exists $group_ends $name]
      }
      to/Instance {
        set hit [dict exists $group_end_cells $name]
      }
      through/Pin {
        set hit [on_group_path $object]
      }
      through/Net - through/Instance {
        set hit 0
        foreach pin [get_pins -of_objects $object] {
          if {[on_group_path $pin]} {
            set hit 1
            break
          }
        }
      }
      default {
        set hit 1
      }
    }
    if {$hit} {
      return 1
    }
  }
  return 0
}

proc exception_scope {command args} {
  set lists [dict create from {} through {} to {}]
  for {set i 0} {$i < [llength $args]} {incr i} {
    if {[regexp {^-(?:rise_|fall_)?(from|through|to)$} [lindex $args $i] -> side]} {
      dict lappend lists $side [concat {*}[lindex $args [incr i]]]
    }
  }
  foreach side {from through to} {
    foreach objects [dict get $lists $side] {
      if {![matches $objects $side]} {
        return 0
      }
    }
  }
  return 1
}

set written $report_dir/freeze_paths.constraints.sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file
set exceptions 0
set touching {}
set command {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $command -> name]} {
    incr exceptions
    regsub {^\s*[a-z_]+} $command "exception_scope $name" call
    if {[uplevel #0 $call]} {
      lappend touching [regsub -all {[\\\s]+} [string trim $command] { }]
    }
  }
  set command {}
}
foreach exception $touching {
  fail "exception on these paths: [string range $exception 0 300]"
}

# REPORT
# A row's stage counts the registers ahead of its paths: from the freeze port, or from the capture
# SRAMs, which count as the first.
set file [open $report_dir/freeze_paths.rpt w]
puts -nonewline $file $details
close $file
puts [format "freeze_paths %-9s %-26s %6s %9s %9s %9s" group kind stage endpoints setup_ps hold_ps]
foreach row $rows {
  puts [format "freeze_paths %-9s %-26s %6s %9d %9s %9s" {*}$row]
}
puts "freeze_paths exceptions: $exceptions in the constraints, [llength $touching] on these paths"
if {$scan_inputs > 0} {
  puts "freeze_paths scan inputs left out (scan_en is 0 in func): $scan_inputs"
}
puts "freeze_paths worst paths: $report_dir/freeze_paths.rpt"

set worst [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 4] eq "none" ? [continue] : [lindex $row 4]}}] inf]
set summary [format "%d rows, worst setup slack %s ps at SS, %d freeze stages, %d exceptions on these paths, %s" \
  [llength $rows] $worst [llength $stage_cells] [llength $touching] $::env(FREEZE_DB)]
if {[llength $failures] > 0} {
  puts "freeze_paths FAIL: [llength $failures] failures, $summary"
  exit 1
}
puts "freeze_paths PASS: $summary"
