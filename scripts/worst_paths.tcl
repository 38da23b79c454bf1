source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
  puts "worst_paths FAIL: $message"
  exit 1
}

# INPUTS
# Setup is taken at the slow corner and hold at the fast one, one corner a session.
foreach name {WORST_DB WORST_SPEF WORST_CORNER FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(WORST_CORNER)
set checks [dict create SS setup FF hold]
if {![dict exists $checks $corner]} {
  fail "no check is taken at corner $corner"
}
set check [dict get $checks $corner]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 5}]
foreach file [concat $::env(WORST_DB) $::env(WORST_SPEF) $::env(FLOW_SDC) [liberty_files $corner]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# DATABASE AND PARASITICS
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $::env(WORST_DB)
set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
  fail "constraints: $message"
}
read_spef $::env(WORST_SPEF)

# CLASSES
proc unit_of {name} {
  if {[regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_sram {pin} {
  return [expr {![get_property $pin is_port] && [get_property [$pin instance] ref_name] eq $::sram_master}]
}

# Hold paths take the classes of the hold breakdown, setup paths those of the datapaths.
proc path_class {start end check} {
  if {[get_property $end is_port]} {
    return "output [get_full_name $end]"
  }
  if {$check eq "hold" && [is_sram $end]} {
    return "SRAM input"
  }
  if {$check eq "hold" && [get_property $end lib_pin_name] eq "SI"} {
    return "shift path"
  }
  if {[get_property $start is_port]} {
    switch -glob [get_full_name $start] {
      tap_* - freeze {return "tap port"}
      apb_* {return "APB port"}
      default {return "port [get_full_name $start]"}
    }
  }
  set start_unit [unit_of [get_full_name [$start instance]]]
  set end_unit [unit_of [get_full_name [$end instance]]]
  if {$check eq "hold"} {
    return [expr {$start_unit eq $end_unit ? "in one unit" : "across units"}]
  }
  if {[is_sram $start]} {
    return "SRAM read"
  }
  if {[is_sram $end]} {
    return "SRAM write"
  }
  if {[string match ICG* [get_property [$end instance] ref_name]]} {
    return "clock gate enable"
  }
  if {$start_unit ne $end_unit} {
    return "$start_unit to $end_unit"
  }
  switch -glob $start_unit {
    u_fit {return "fit datapath"}
    g_lane* {return "lane datapath"}
    default {return "$start_unit datapath"}
  }
}

# PATH TERMS
# A path's time is split into cells (the launch's clock-to-output included), wires between
# pins, the delay outside a port, and the skew, which is the capture clock less the launch
# clock with the common path's credit. An input's clock is that of the reference pin of its
# delay, which the timer gives only in the report, so the input delay is read there. At an
# output the timer gives the output delay as the check's margin.
proc input_delay {path_end check} {
  set start [get_property $path_end startpoint]
  sta::redirect_string_begin
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -from $start -to [get_property $path_end endpoint] \
    -format full_clock_expanded
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $text -> delay time]} {
    fail "no input external delay in the report of the path from [get_full_name $start]"
  }
  return [list $delay [expr {$time - $delay}]]
}

proc path_terms {path_end check} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set outside 0.0
  if {[get_property $start is_port]} {
    lassign [input_delay $path_end $check] outside launch
  } else {
    set clock_pin [lindex [get_pins -of_objects [$start instance] -filter is_register_clock] 0]
    set launch [get_property $clock_pin [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  set cells [expr {[get_property [lindex $points 0] arrival] - $launch - $outside}]
  set wires 0.0
  set depth 0
  set hold_buffers 0
  set hold_delay 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $delay}]
      incr depth
      if {[regexp {^hold[0-9]+$} [get_full_name [$pin instance]]]} {
        incr hold_buffers
        set hold_delay [expr {$hold_delay + $delay}]
      }
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $point
  }
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set credit [expr {[$path_end crpr] * 1e12}]
  set skew [expr {$capture + $credit - $launch}]
  set margin [expr {[$path_end margin] * 1e12}]
  set required [expr {([$path_end data_required_time] - [$path_end target_clk_time]) * 1e12}]
  set uncertainty [expr {abs($required - $skew - $launch + ($check eq "setup" ? $margin : -$margin))}]
  if {[get_property $end is_port]} {
    set outside [expr {$outside + $margin}]
    set margin 0.0
  }
  return [list $depth $hold_buffers $hold_delay $cells $wires $outside $skew $margin $uncertainty]
}

# What limits a setup path is the SRAM where one starts or ends it, a wire share over a third,
# hold buffers (the repair names them holdN) that take over a third, or a skew that costs over
# a tenth of the data delay; otherwise its cells. A hold path is limited by the SRAM's hold, by
# skew where it exceeds the library hold and the uncertainty together, or else by its short
# data path.
proc path_limit {start end check hold_delay cells wires skew margin uncertainty} {
  if {$check eq "setup"} {
    if {[is_sram $start]} {
      return "SRAM access"
    }
    if {[is_sram $end]} {
      return "SRAM setup"
    }
    if {$wires > ($cells + $wires) / 3.0} {
      return wire
    }
    if {$hold_delay > ($cells + $wires) / 3.0} {
      return "hold buffers"
    }
    if {-$skew > ($cells + $wires) / 10.0} {
      return "clock skew"
    }
    return "cell delay"
  }
  if {[is_sram $end]} {
    return "SRAM hold"
  }
  if {$skew > $margin + $uncertainty} {
    return "clock skew"
  }
  return "short path"
}

# WORST PATHS
# The five worst, then the worst path into and out of the SRAMs where these are not among them.
proc worst_first {path_ends} {
  return [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $path_ends]
}

set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1]
set path_ends [lrange [worst_first $path_ends] 0 [expr {$count - 1}]]
if {[llength $path_ends] < $count} {
  fail "[llength $path_ends] $check paths found, $count asked for"
}

set srams [lmap inst [sram_instances] {get_cells [$inst getName]}]
if {![llength $srams]} {
  fail "no SRAM in the design"
}
set sram_ends [list [lindex [worst_first [find_timing_paths -path_delay $path_delay -to [get_pins -of_objects $srams -filter "direction == input"] \
  -group_path_count 1 -endpoint_path_count 1]] 0]]
if {$check eq "setup"} {
  lappend sram_ends [lindex [worst_first [find_timing_paths -path_delay max -from $srams -group_path_count 1 -endpoint_path_count 1]] 0]
}
foreach path_end $sram_ends {
  if {$path_end eq {}} {
    fail "no $check path into or out of the SRAMs"
  }
}

# TABLE
set stage [file rootname [file tail $::env(WORST_DB)]]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
puts [format "%s %s paths, %s %s, %s" $check $mode $stage $corner [file tail $::env(WORST_SPEF)]]
puts [format "%4s %7s  %-20s %5s %5s %6s %6s %6s %6s %6s  %-12s  %s" "" slack class depth holdN cells wires port skew $check limit "startpoint -> endpoint"]
set rank 0
set listed {}
foreach path_end [concat $path_ends $sram_ends] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_full_name $end] in $listed} {
    continue
  }
  lappend listed [get_full_name $end]
  lassign [path_terms $path_end $check] depth hold_buffers hold_delay cells wires outside skew margin uncertainty
  set slack [get_property $path_end slack]
  if {$slack eq "" || $cells <= 0} {
    fail "no slack or delay on the path to [get_full_name $end]"
  }
  set label [expr {[incr rank] <= $count ? $rank : "SRAM"}]
  puts [format "%4s %7.1f  %-20s %5d %5d %6.1f %6.1f %6.1f %6.1f %6.1f  %-12s  %s -> %s" $label $slack [path_class $start $end $check] \
    $depth $hold_buffers $cells $wires $outside $skew $margin \
    [path_limit $start $end $check $hold_delay $cells $wires $skew $margin $uncertainty] [get_full_name $start] [get_full_name $end]]
}

puts [format "worst_paths PASS %s %s %s: worst %s slack %.1f ps" $stage $mode $corner $check [get_property [lindex $path_ends 0] slack]]
