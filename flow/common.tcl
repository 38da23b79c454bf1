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

# With more than one corner, every Liberty file is read once for each of them.
proc load_stage {name {corners SS}} {
  global build_dir thread_count
  set_thread_count $thread_count
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files $corners] {
      read_liberty $file
    }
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
  report_grade [file rootname [file tail $::env(FLOW_SDC)]]
}

# Each stage's log names the layout and the period that it timed func at.
proc report_grade {mode} {
  if {$mode eq "func"} {
    puts [format "func constraints: layout %s, core_clk %.0f ps, tap budget %s ps" $::outline \
      [get_property [get_clocks core_clk] period] $::env(CDE_TAP_DELAY)]
  }
}

# Every mode at every corner, each a scene of its own, on parasitics extracted from the routes.
# A mode's SDC lies beside the main one and is named after the mode. Each mode gets the scene
# of the first corner, and is timed once, before its constraints are read, and the other
# corners after, so that what the timer says of the libraries and scenes stays out of the
# constraint messages. The reference pins of the port budgets are then chosen at that corner.
proc load_scenes {name modes corners} {
  global build_dir thread_count sdc_messages
  set_thread_count $thread_count
  set read {}
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  read_db $build_dir/$name.odb
  set_wire_values
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $build_dir/$name.spef
  read_spef -name $name $build_dir/$name.spef
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    set corner [lindex $corners 0]
    define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner] -spef $name
  }
  sta::worst_slack_cmd max
  set sdc_messages {}
  foreach mode $modes {
    utl::teeStringBegin
    read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    append sdc_messages [utl::teeStringEnd]
    set_mode $mode
    report_grade $mode
  }
  foreach mode $modes {
    foreach corner [lrange $corners 1 end] {
      define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner] -spef $name
    }
  }
  set_mode [lindex $modes 0]
}

proc report_scenes {name} {
  global report_dir
  set file [open $report_dir/$name.scenes.rpt w]
  foreach scene [get_scenes] {
    set scene_name [$scene name]
    foreach {side word} {max setup min hold} {
      sta::redirect_string_begin
      report_checks -path_delay $side -scenes $scene_name -group_path_count 3 -format full_clock_expanded
      set text [sta::redirect_string_end]
      set worst {}
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      puts $file "SCENE $scene_name $word worst $worst ps"
      puts $file $text
      puts [format "%s: %s %s worst %s ps" $name $scene_name $word $worst]
    }
  }
  close $file
}

# The extraction reaches the timer through a SPEF file, which later stages and the views reuse.
proc extract_stage {name} {
  global build_dir extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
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

proc report_stage_hold {name corners} {
  global report_dir
  set file $report_dir/$name.hold.rpt
  set report [open $file w]
  foreach corner $corners {
    puts $report "CORNER $corner"
    sta::redirect_string_begin
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
    puts $report [sta::redirect_string_end]
  }
  close $report
  report_tns -min >> $file
  report_wns -min >> $file
  puts "$name: hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# An input whose net reaches nothing but port buffers that drive nothing
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# CHECKS OF A PLACED DESIGN
# These fail the stage on any warning while the constraints were read (a line that matches
# nothing among them), an endpoint without a check, an illegal SRAM position, a supply pin
# off its net or too many SLVT cells.
proc check_placed_design {name} {
  global sdc_messages report_dir
  set block [ord::get_db_block]
  set failures {}

  # STA-1556 only says that a mode timed at two corners applies an unnamed command to its
  # first scene, so it names no constraint that failed.
  foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {^\[?warning|^\[?error} $line] && ![regexp {STA-1556} $line]} {
      lappend failures "constraint: $line"
    }
  }

  # Behind the tree the timer also lists the unread inputs, which have a delay but no load, as
  # unconstrained endpoints. Those alone are let pass.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_text [sta::redirect_string_end]
  set warning {}
  set listed {}
  foreach line [concat [split $setup_text "\n"] Warning] {
    if {[regexp {^Warning} $line]} {
      if {$warning ne {} && ![regexp {unconstrained endpoints} $warning] || [llength $listed] > 0} {
        lappend failures "timing setup: $warning [lrange $listed 0 9]"
      }
      set warning $line
      set listed {}
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint] && ![unread_input $endpoint]} {
      lappend listed $endpoint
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

# CLOCK ARRIVALS
# The port budgets count from the mean arrival of the rising edge at the registers, midway
# between early and late. Clock gates and SRAMs are no registers here.
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set arriving [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clock in $arriving && ![string match ICG* [get_property $cell ref_name]] && [get_property $cell ref_name] ne $::sram_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers that a port reaches, or is reached from, through logic alone
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {core_clk apb_clk core_rst_n apb_rst_n scan_en scan_mode} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$inward == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == $inward && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

proc report_clock_arrivals {name} {
  global report_dir sram_clock_lead port_skew_max
  set file [open $report_dir/$name.clock.rpt w]
  set ports [dict create]
  foreach cell [port_registers] {
    dict set ports $cell 1
  }
  set worst_port 0.0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [register_clock_pins $clock_name] {
      lappend arrivals [list [clock_arrival $pin] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
      continue
    }
    set times [lmap item $arrivals {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real -index 0 $arrivals]
    puts $file [format "%s: %d registers, mean %.1f ps, earliest %.1f (%s), latest %.1f (%s)" $clock_name \
      [llength $arrivals] $mean {*}[lindex $sorted 0] {*}[lindex $sorted end]]
    set port_worst {0.0 none}
    set port_count 0
    foreach item $arrivals {
      set cell [string range [lindex $item 1] 0 [expr {[string last / [lindex $item 1]] - 1}]]
      if {[dict exists $ports [string map {[ \\[ ] \\]} $cell]]} {
        incr port_count
        set offset [expr {abs([lindex $item 0] - $mean)}]
        if {$offset > [lindex $port_worst 0]} {
          set port_worst [list $offset [lindex $item 1]]
        }
      }
    }
    puts $file [format "  port registers: %d, farthest from the mean %.1f ps (%s), limit %d ps" $port_count {*}$port_worst $port_skew_max]
    set worst_port [expr {max($worst_port, [lindex $port_worst 0])}]
    foreach inst [sram_instances] {
      set pin [get_pins [$inst getName]/clk]
      if {[llength [get_property $pin clocks]] && [get_name [lindex [get_property $pin clocks] 0]] eq $clock_name} {
        set arrival [clock_arrival $pin]
        puts $file [format "  SRAM %s: %.1f ps, %.1f ps ahead of the mean (aim %d)" [$inst getName] $arrival [expr {$mean - $arrival}] $sram_clock_lead]
      }
    }
  }
  puts $file ""
  sta::redirect_string_begin
  report_clock_skew
  puts $file [sta::redirect_string_end]
  close $file
  puts [format "%s: port registers at most %.1f ps from the mean clock arrival, see %s" $name $worst_port $report_dir/$name.clock.rpt]
}

# The delay cells are barred with the other weak cells of the platform, and freed for hold
# repair alone, where they give about 1.6 times the delay of a buffer of the same area.
# Hold repair does not heed the slew and capacitance limits, and a delay cell at the end of a
# long wire breaks them, so the design is repaired for both after it.
proc repair_hold {args} {
  global hold_delay_cells
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $hold_delay_cells]
  repair_design
}

# A routed database at one corner, with its clocks propagated and the parasitics of that corner.
proc load_routed {database spef corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_db $database
  set ::clock_tree_built 1
  read_constraints
  read_spef $spef
}
