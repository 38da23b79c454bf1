source [file dirname [info script]]/settings.tcl

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

proc liberty_files {corner} {
  global platform_dir vt_names sram_master
  set files {}
  foreach vt $vt_names {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  return $files
}

proc read_lefs {} {
  global platform_dir tech_lef vt_flavors sram_master
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  global build_dir thread_count
  set_thread_count $thread_count
  foreach file [liberty_files SS] {
    read_liberty $file
  }
  read_db $build_dir/$name.odb
  read_constraints
  set_wire_values
}

# The messages of read_sdc are kept, so that a line that matches nothing can fail the stage.
proc read_constraints {} {
  global sdc_messages
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set sdc_messages [utl::teeStringEnd]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Flops that become scan flops: plain DFFHQN cells outside the synchronizers
proc scan_candidates {} {
  global scan_flop_pattern scan_exclude_patterns
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_instances {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_stage_timing {name} {
  global report_dir
  set file $report_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_tns >> $file
  report_wns >> $file
  report_design_area >> $file
  set counts [vt_counts]
  set share [expr {100.0 * [dict get $counts SL] / max(1, [tcl::mathop::+ {*}[dict values $counts]])}]
  set report [open $file a]
  puts $report [format "cells by flavor: %s, SLVT %.1f%%" $counts $share]
  close $report
  puts "$name: WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# CHECKS OF A PLACED DESIGN
# These fail the stage on any warning while the constraints were read (a line that matches
# nothing among them), an endpoint without a check, an illegal SRAM position, a supply pin
# off its net or too many SLVT cells.
proc check_placed_design {name} {
  global sdc_messages report_dir
  set block [ord::get_db_block]
  set failures {}

  foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {^\[?warning|^\[?error} $line]} {
      lappend failures "constraint: $line"
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_text [sta::redirect_string_end]
  foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning} $line]} {
      lappend failures "timing setup: $line"
    }
  }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $net} message]
    set grid_text [sta::redirect_string_end]
    if {$status || [regexp {(?i)unconnected|not connected} $grid_text]} {
      lappend failures "power grid $net: $message [string range $grid_text 0 400]"
    }
  }

  global slvt_share_max
  set counts [vt_counts]
  set share [expr {100.0 * [dict get $counts SL] / max(1, [tcl::mathop::+ {*}[dict values $counts]])}]
  if {$share > $slvt_share_max} {
    lappend failures [format "SLVT cells are %.1f%% of the cells, more than %d%%" $share $slvt_share_max]
  }

  set file [open $report_dir/$name.checks.rpt w]
  foreach failure $failures {
    puts $file $failure
  }
  puts $file "[llength $failures] failures"
  close $file
  if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
      puts "CHECK FAILED: $failure"
    }
    error "$name: [llength $failures] checks failed, see $report_dir/$name.checks.rpt"
  }
  puts [format "%s: constraints, endpoints, SRAMs, supplies and SLVT share (%.1f%%) checked" $name $share]
}
