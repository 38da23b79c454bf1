source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CLOCK_CORNER)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SPEF)] {
  if {![file isfile $file]} {
    puts "clock_report FAIL: $file is missing"
    exit 1
  }
}

# DATABASE AND PARASITICS
load_routed $::env(CLOCK_DB) $::env(CLOCK_SPEF) $corner

# ROUTED TREE
# Without clock nets from a built tree, or without their wires, the figures would be estimates.
set clock_nets 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
}
if {$clock_nets == 0 || [llength $unrouted] > 0} {
  puts "clock_report FAIL: $clock_nets clock nets, [llength $unrouted] without wires [lrange $unrouted 0 3]"
  exit 1
}

# INSERTION DELAY AND SKEW
# Insertion delay is the late rising arrival at each register clock pin, derates included.
sta::redirect_string_begin
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set details [sta::redirect_string_end]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  # all_registers ignores case analysis, so the APB registers behind the clock mux are taken
  # only where this clock reaches them.
  foreach pin [all_registers -clock $name -clock_pins] {
    if {$name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report FAIL: $name reaches no register"
    exit 1
  }
  set skew [dict create setup - hold -]
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -clock $name -digits 1
    if {[regexp "(-?\[0-9.\]+) $check skew" [sta::redirect_string_end] -> value]} {
      dict set skew $check $value
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_report %s %s %s sinks %d insertion %.1f %.1f %.1f skew %.1f setup_skew %s hold_skew %s" \
    $mode $corner $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [dict get $skew setup] [dict get $skew hold]]
}
puts $details

# CLOCK GATING
# A sink is behind a gate when a clock gate stands between it and the port, through buffers and
# inverters of the tree. Every SRAM clock pin must be.
proc behind_gate {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
}

set registers 0
set gated_registers 0
set srams 0
set gated_srams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    incr srams
    incr gated_srams [behind_gate [$inst findITerm clk]]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
        incr gated_registers [behind_gate $iterm]
      }
    }
  }
}
puts [format "clock_report %s %s gating registers %d of %d behind a clock gate, SRAM clock pins %d of %d" \
  $mode $corner $gated_registers $registers $gated_srams $srams]
if {$srams == 0 || $gated_srams != $srams} {
  puts "clock_report FAIL: $gated_srams of $srams SRAM clock pins are behind a clock gate"
  exit 1
}
