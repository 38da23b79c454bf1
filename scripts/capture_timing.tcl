source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "capture_timing failure: $message"
}

# INPUTS
foreach name {CAPTURE_DB CAPTURE_SPEF FLOW_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "capture_timing FAIL: $name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    exit 1
  }
}
set corner [expr {[info exists ::env(CAPTURE_CORNER)] ? $::env(CAPTURE_CORNER) : {}}]
if {$corner ni {SS FF}} {
  puts "capture_timing FAIL: CAPTURE_CORNER is '$corner', not SS or FF"
  exit 1
}
set mode [file rootname [file tail $::env(FLOW_SDC)]]

# DATABASE AND PARASITICS
# One corner a session, with the parasitics extracted for it.
load_routed $::env(CAPTURE_DB) $::env(CAPTURE_SPEF) $corner

foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {^\[?(warning|error)} $line]} {
    fail "constraint: $line"
  }
}

# Inputs that nothing reads and adder outputs left open have no parasitics, and no load either.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation]} {
  puts "capture_timing FAIL: the parasitic annotation report could not be read"
  exit 1
}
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
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics in $::env(CAPTURE_SPEF) ([lrange $unannotated 0 3])"
}

# CLOCKS
if {[llength [all_clocks]] != 1 || [get_name [lindex [all_clocks] 0]] ne "core_clk"} {
  fail "capture runs on core_clk alone, but the clocks are [lmap clock [all_clocks] {get_name $clock}]"
}

# UNCONSTRAINED ENDPOINTS
# Inputs that nothing reads show up as endpoints without a check, and only those are let pass.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set warning {}
set listed {}
set unconstrained 0
foreach line [concat [split $setup_text "\n"] Warning] {
  if {[regexp {^Warning} $line]} {
    if {$warning ne {} && (![regexp {unconstrained endpoints} $warning] || [llength $listed] > 0)} {
      fail "timing setup: $warning [lrange $listed 0 9]"
      if {[regexp {unconstrained endpoints} $warning]} {
        set unconstrained [llength $listed]
      }
    }
    set warning $line
    set listed {}
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint] && ![unread_input $endpoint]} {
    lappend listed $endpoint
  }
}

# SLACK
# The worst path to every failing endpoint is listed with its start, end and slack.
proc paths {side count {slack_max {}}} {
  sta::redirect_string_begin
  if {$slack_max eq {}} {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -digits 1
  } else {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
      -digits 1 -slack_max $slack_max
  }
  set text [sta::redirect_string_end]
  set found {}
  set start {}
  set end {}
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend found [list $slack $start $end]
    }
  }
  return [list [lsort -real -index 0 $found] $text]
}

set report [open $report_dir/capture_timing_$corner.rpt w]
set summary {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  lassign [paths $side 5] worst_paths text
  lassign [paths $side 100000 -0.001] failing failing_text
  puts $report "$check: five worst paths"
  puts $report $text
  puts $report "$check: failing endpoints"
  puts $report $failing_text
  if {![llength $worst_paths]} {
    fail "no $check path was reported"
    continue
  }
  puts [format "capture_timing %s %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $mode $corner $check \
    [sta::format_time $worst 3] [sta::format_time $total 3] [llength $failing]]
  foreach path [lrange $worst_paths 0 4] {
    puts [format "capture_timing %s worst %8.1f ps  %s -> %s" $check {*}$path]
  }
  foreach path [lrange $failing 0 49] {
    puts [format "capture_timing %s failing %8.1f ps  %s -> %s" $check {*}$path]
  }
  if {[llength $failing] > 50} {
    puts "capture_timing $check failing: [expr {[llength $failing] - 50}] more in $report_dir/capture_timing_$corner.rpt"
  }
  if {[llength $failing] > 0 || $worst < 0} {
    fail [format "%d %s endpoints fail at %s, worst %.1f ps" [llength $failing] $check $corner [sta::format_time $worst 3]]
  }
  lappend summary [format "%s WNS %.1f ps" $check [sta::format_time $worst 3]]
}
close $report

# APB AND CORE DOMAINS
# The registers that apb_clk reaches in func, through cde_clock_mux whatever its select, make the
# APB domain. Their paths to and from the core run on core_clk alone here.
set apb_registers [dict create]
foreach pin [get_fanout -from [get_ports apb_clk] -trace_arcs all] {
  if {[get_property $pin is_register_clock]} {
    dict set apb_registers [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
  }
}
set core_registers {}
foreach cell [all_registers] {
  if {![dict exists $apb_registers [get_full_name $cell]]} {
    lappend core_registers $cell
  }
}
if {![dict size $apb_registers] || ![llength $core_registers]} {
  fail "no APB domain ([dict size $apb_registers] registers) or no core registers ([llength $core_registers])"
} else {
  foreach {direction from to} [list "APB to core" [dict values $apb_registers] $core_registers \
                                     "core to APB" $core_registers [dict values $apb_registers]] {
    set figures {}
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -from $from -to $to -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1
      set slacks [regexp -all -inline -line {\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} [sta::redirect_string_end]]
      set slacks [lmap {line slack} $slacks {set slack}]
      lappend figures [llength $slacks] [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    }
    puts [format "capture_timing %s %s: %d endpoints, setup worst %s ps; %d endpoints, hold worst %s ps" \
      $corner $direction {*}$figures]
    if {[lindex $figures 0] == 0 || [lindex $figures 2] == 0} {
      fail "$direction: no timed path in capture"
    }
  }
}

set summary "[join $summary {, }] at $corner, $unconstrained unconstrained endpoints, $::env(CAPTURE_DB)"
if {[llength $failures] > 0} {
  puts "capture_timing FAIL: [llength $failures] failures, $summary"
  exit 1
}
puts "capture_timing PASS: $summary"
