source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
  puts "timing_budget FAIL: $message"
  exit 1
}

# INPUTS
# Setup in func at SS, on a placed database with placement estimates or on a routed one with
# the sign-off parasitics. Every endpoint below the limit is classed.
foreach name {BUDGET_DB BUDGET_PARASITICS FLOW_SDC CDE_CORE_PERIOD CDE_TAP_DELAY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set parasitics $::env(BUDGET_PARASITICS)
set limit [expr {[info exists ::env(BUDGET_SLACK_LIMIT)] ? $::env(BUDGET_SLACK_LIMIT) : 0.1 * $::env(CDE_CORE_PERIOD)}]
foreach file [concat $::env(BUDGET_DB) $::env(FLOW_SDC) [liberty_files SS]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {$parasitics ne "placement" && ![file isfile $parasitics]} {
  fail "$parasitics is missing"
}

# DATABASE AND PARASITICS
foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $::env(BUDGET_DB)
# The flow's stages are numbered, and the tree is built at stage 8.
set ::clock_tree_built [expr {[regexp {^([0-9]+)_} [file tail $::env(BUDGET_DB)] -> number] && $number >= 8}]
if {[catch {read_constraints} message]} {
  fail "constraints: $message"
}
if {$parasitics eq "placement"} {
  set_wire_values
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(CDE_CORE_PERIOD)) > 0.01} {
  fail "core_clk has $period ps, not $::env(CDE_CORE_PERIOD)"
}

# CLASSES
proc unit_of {name} {
  if {[regexp {^(g_lane\[[0-9]+\])\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_sram {pin} {
  return [expr {![get_property $pin is_port] && [get_property [$pin instance] ref_name] eq $::sram_master}]
}

# The clock gate of an SRAM wrapper stands beside its macro.
proc is_sram_gate {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set name [get_full_name [$pin instance]]
  return [expr {[string match *.u_gate.u_icg $name] && [llength [get_cells -quiet [string map {u_gate.u_icg u_macro} $name]]]}]
}

proc freeze_stage {start} {
  if {[get_property $start is_port]} {
    return 0
  }
  set name [get_full_name [$start instance]]
  switch -regexp -- $name {
    {^u_ctrl\.freeze_port_q} {return 1}
    {^u_ctrl\.hold_(region|capture|fetch|fit|lane)_q} {return 2}
    {hold_local_q} {return 3}
  }
  return 0
}

proc path_class {start end} {
  if {[get_property $end is_port]} {
    return [expr {[get_full_name $end] eq "tap_req" ? "tap_req output" : "other outputs"}]
  }
  if {[get_property $start is_port]} {
    switch -glob [get_full_name $start] {
      tap_* {return "tap port inputs"}
      freeze {return "freeze port"}
      apb_* {return "APB inputs"}
      default {return "other inputs"}
    }
  }
  # In func scan_en holds every scan input off. Those timed here are the links of the chains.
  if {[get_property $end lib_pin_name] eq "SI"} {
    return "scan links"
  }
  set stage [freeze_stage $start]
  if {$stage} {
    return "freeze stage $stage"
  }
  if {[is_sram $start]} {
    return "SRAM read"
  }
  if {[is_sram $end]} {
    return "SRAM write"
  }
  if {[is_sram_gate $end]} {
    return "SRAM gate enable"
  }
  set start_unit [unit_of [get_full_name [$start instance]]]
  set end_unit [unit_of [get_full_name [$end instance]]]
  if {$start_unit eq "u_fetch" && [string match g_lane* $end_unit]} {
    return "lead broadcast"
  }
  switch -glob $start_unit {
    g_lane* {return "lane product and accumulate"}
    u_fetch {return "fetch"}
    u_fit {return "fit"}
    default {return "control"}
  }
}

# PATH TERMS
# The data delay is split into cells and wires. Hold buffers are the repair's holdN cells. The
# skew is the capture clock less the launch clock, with the common path's credit.
proc path_terms {path_end} {
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set outside 0.0
  set launch [get_property [lindex $points 0] arrival]
  if {[get_property $start is_port]} {
    sta::redirect_string_begin
    report_checks -path_delay max -from $start -to [get_property $path_end endpoint] -format full_clock_expanded
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $text -> outside time]} {
      fail "no input external delay in the report of the path from [get_full_name $start]"
    }
    set launch [expr {$time - $outside}]
  }
  set cells [expr {[get_property [lindex $points 0] arrival] - $launch - $outside}]
  set wires 0.0
  set depth 0
  set hold_delay 0.0
  set fanout 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $delay}]
      incr depth
      if {[regexp {^hold[0-9]+$} [get_full_name [$pin instance]]]} {
        set hold_delay [expr {$hold_delay + $delay}]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
      }
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $point
  }
  # The launch clock's latency: the reference pin's for an input, the clock pin's for a
  # register once the tree is built, none before.
  if {[get_property $start is_port]} {
    set latency $launch
  } elseif {$::clock_tree_built} {
    set clock_pin [lindex [get_pins -of_objects [$start instance] -filter "direction == input && is_clock"] 0]
    set latency [get_property $clock_pin arrival_max_rise]
  } else {
    set latency 0.0
  }
  set skew [expr {([$path_end target_clk_delay] + [$path_end crpr]) * 1e12 - $latency}]
  return [list $depth $fanout $hold_delay $cells $wires $outside $skew]
}

# The cause of a path: hold buffers over a quarter of its data delay, wires over a third, a
# clock that arrives earlier at the capture by over a tenth of it, a net of 16 loads or more,
# or else its logic depth.
proc path_cause {depth fanout hold_delay cells wires skew} {
  set data [expr {$cells + $wires}]
  if {$hold_delay > $data / 4.0} {
    return "hold cells"
  }
  if {$wires > $data / 3.0} {
    return wire
  }
  if {-$skew > $data / 10.0} {
    return "clock arrival"
  }
  if {$fanout >= 16} {
    return fanout
  }
  return "logic depth"
}

# ENDPOINTS
# Every endpoint is classed, so that a class with none under the limit still shows its worst.
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
set classes [dict create]
set under {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack eq ""} {
    fail "a path to [get_full_name [get_property $path_end endpoint]] has no slack"
  }
  set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint]]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst $slack path $path_end]
  }
  dict with classes $class {
    if {$slack < $::limit} {
      incr count
      lappend under [list $class $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set path $path_end
    }
  }
}
if {[info exists ::env(BUDGET_ENDPOINTS)]} {
  set file [open $::env(BUDGET_ENDPOINTS) w]
  foreach item [lsort -real -index 1 $under] {
    puts $file [join [lreplace $item 1 1 [format %.1f [lindex $item 1]]] \t]
  }
  close $file
}

# TABLE
set stage [file rootname [file tail $::env(BUDGET_DB)]]
set source [expr {$parasitics eq "placement" ? "placement estimates" : [file tail $parasitics]}]
set table [expr {[info exists ::env(BUDGET_TABLE)] ? [open $::env(BUDGET_TABLE) w] : ""}]
puts [format "timing budget: %s, func at SS, core_clk %.0f ps, tap budget %s ps, %s, endpoints under %.0f ps" \
  $stage $period $::env(CDE_TAP_DELAY) $source $limit]
puts [format "%-28s %6s %8s %9s %5s %6s %6s %6s %6s %6s  %-13s  %s" class count worst TNS depth fanout holdN cells wires skew cause "startpoint -> endpoint"]
if {$table ne ""} {
  puts $table [join {class count worst_ps tns_ps depth fanout hold_ps cells_ps wires_ps skew_ps cause startpoint endpoint} \t]
}
set ordered [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [dict get $classes $class worst]}]]
foreach item $ordered {
  set class [lindex $item 0]
  dict with classes $class {
    lassign [path_terms $path] depth fanout hold_delay cells wires outside skew
    set cause [path_cause $depth $fanout $hold_delay $cells $wires $skew]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-28s %6d %8.1f %9.1f %5d %6d %6.1f %6.1f %6.1f %6.1f  %-13s  %s -> %s" $class $count $worst $tns \
      $depth $fanout $hold_delay $cells $wires $skew $cause $start $end]
    if {$table ne ""} {
      puts $table [join [list $class $count [format %.1f $worst] [format %.1f $tns] $depth $fanout [format %.1f $hold_delay] \
        [format %.1f $cells] [format %.1f $wires] [format %.1f $skew] $cause $start $end] \t]
    }
  }
}
if {$table ne ""} {
  close $table
}

# SRAM PATHS
# A class holds an endpoint only where its worst path is of that class, so the worst SRAM read,
# write and gate enable are also timed on their own.
set srams [get_cells -quiet [lmap inst [sram_instances] {$inst getName}]]
set gates [get_pins -quiet -of_objects [get_cells -quiet [lmap inst [sram_instances] {string map {u_macro u_gate.u_icg} [$inst getName]}]] -filter "lib_pin_name == ENA"]
if {![llength $srams] || ![llength $gates]} {
  fail "no SRAM or SRAM clock gate found"
}
foreach {label from to} [list "SRAM read" $srams {} "SRAM write" {} [get_pins -of_objects $srams -filter "direction == input"] \
                            "SRAM gate enable" {} $gates] {
  set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  } else {
    lappend options -to $to
  }
  set path_end [lindex [find_timing_paths {*}$options] 0]
  if {$path_end eq ""} {
    fail "no $label path"
  }
  puts [format "worst %-16s %8.1f ps  %s -> %s" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts [format "timing_budget PASS %s: %d of %d endpoints under %.0f ps, %d classes, worst %.1f ps" $stage [llength $under] \
  [llength $path_ends] $limit [dict size $classes] [expr {[llength $ordered] ? [lindex $ordered 0 1] : 0.0}]]
