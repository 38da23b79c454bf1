# SETTINGS
set root [file normalize [file join [file dirname [info script]] ..]]
array set opt [list \
  files {} top primula_cde params {NUM_LANES=3} defines {} sram fakeram7_64x256 sdc constraints/func.sdc out build/synth \
  threads 4 effort high vts {RVT LVT SLVT} leak_price 0.5 clock_gating 0 stages 1 clock_mux_cells 1 slvt_max 35 derate_late 1.10]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![info exists opt($key)]} {
    error "synth.tcl: unknown word '$word'; keys: [lsort [array names opt]]"
  }
  set opt($key) $value
}
if {![llength $opt(files)]} { error "synth.tcl: give files=\"rtl/a.sv rtl/b.sv ..\"" }
proc in_root {path} {
  global root
  if {[file pathtype $path] eq "absolute"} { return $path }
  return [file join $root $path]
}
set out [in_root $opt(out)]
file mkdir $out
set top $opt(top)

set platform [file join $::env(FLOW_HOME) platforms asap7]
set libdir [file join $platform lib NLDM]
set lefdir [file join $platform lef]

set_thread_count $opt(threads)

# LIBRARIES (SLOW CORNER)
# Standard cells of each flavour at SS, then the SRAM macro last: the first file sets the units
# (ps, fF), and the SRAM's Liberty is in ns and pF.
set liberty {}
foreach vt $opt(vts) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob -nocomplain [file join $libdir "asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*"]]]
    if {![llength $found]} { error "synth.tcl: no SS Liberty for $group $vt in $libdir" }
    lappend liberty [lindex $found end]
  }
}
lappend liberty [file join $libdir $opt(sram).lib]
read_liberty $liberty

# Technology and cell LEF, for the wire estimate; the platform's RC figures, as the flow uses them.
set lef [list [file join $lefdir asap7_tech_1x_201209.lef]]
foreach vt $opt(vts) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  lappend lef [file join $lefdir "asap7sc7p5t_28_${tag}_1x_220121a.lef"]
}
lappend lef [file join $lefdir $opt(sram).lef]
read_lef $lef
flow_source [file join $platform setRC.tcl]

# CELLS THAT MAY NOT BE USED
# As the platform: no *xp* or *x1p* sizes (pin access), no scan flops (the layout flow swaps
# DFFHQN for SDFH), no clock gates but ICGx1_ASAP7_75t_R, which cde_clock_gate places.
# DFFHQx4/DFFLQx4 have no scan twin; DFFLQN (falling edge) and latches are not in the design.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# SOURCES
set read_words [list -top $top]
foreach p $opt(params) { lappend read_words -parameter $p }
foreach d $opt(defines) { lappend read_words -define $d }
set sources [lmap f $opt(files) { in_root $f }]

# cde_clock_mux is written as 'test_select ? test_clk : functional_clk'. gatesyn builds a clock
# mux hazard-free, as OA222 with the consensus term (test_clk | functional_clk), through which
# case analysis on scan_mode cannot stop the other clock: core_clk would reach the APB domain in
# func. Until the wrapper places its cells itself (as cde_clock_gate does), the same function is
# given here as an inverter and an AO22, kept as placed; eqcheck proves it against the RTL.
if {$opt(clock_mux_cells)} {
  set mux_file [file join $out cde_clock_mux_cells.v]
  set fh [open $mux_file w]
  puts $fh {// Written by tools/synth.tcl: rtl/cde_clock_mux.sv from placed cells.
module cde_clock_mux (
  input  functional_clk,
  input  test_clk,
  input  test_select,
  output clk_out
);
  wire test_select_n;
  INVx2_ASAP7_75t_R u_select_inv (.A(test_select), .Y(test_select_n));
  AO22x2_ASAP7_75t_R u_clock_ao (.A1(test_select), .A2(test_clk), .B1(test_select_n), .B2(functional_clk), .Y(clk_out));
endmodule}
  close $fh
  set given [lsearch -all -inline -glob $sources */cde_clock_mux.sv]
  set sources [lsearch -all -inline -not -glob $sources */cde_clock_mux.sv]
  if {![llength $given]} { error "synth.tcl: no rtl/cde_clock_mux.sv among the files" }
  lappend sources $mux_file
}
read_rtl {*}$read_words {*}$sources

# WHAT STAYS
# Registers pair by name with the RTL and keep its polarity (signoff's rtl check, eqcheck):
# constant and equal registers (the freeze copies among them) stay apart; only unread ones go.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Each unit stays a module for the cell counts, but logic is optimised across their borders;
# the netlist is written flat, each cell named by its unit's instance path.
set_keep_hierarchy -all -across

if {$opt(clock_gating) ne "0"} {
  if {$opt(clock_gating) eq "all"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R
  } else {
    set_clock_gating -auto -cells ICGx1_ASAP7_75t_R
  }
}
if {$opt(leak_price) ne ""} {
  set_layout_estimate -figures [list leak_price $opt(leak_price)]
}

# CONSTRAINTS
# The functional mode binds synthesis; shift runs at a quarter of its speed.
read_sdc -read_dir /opt/signoff [in_root $opt(sdc)]

# A late derate above the layout's leaves room for what placement and the tree lose.
if {$opt(derate_late) != 1.05} {
  set_timing_derate -late $opt(derate_late) -cell_delay
}

# Clock gates that the RTL places, and the clock mux's cells, stay as placed.
set placed [get_cells -hierarchical -quiet {*u_icg *u_clock_ao *u_select_inv}]
if {[llength $placed]} { set_dont_touch $placed }
puts "synth.tcl: [llength $placed] placed clock-gate and clock-mux cells kept as placed"

# BUILD
set words [list -effort $opt(effort)]
if {$opt(stages)} {
  file delete -force [file join $out stages]
  file mkdir [file join $out stages]
  lappend words -stages [file join $out stages]
}
synthesize {*}$words
if {$opt(clock_gating) ne "0"} {
  file delete -force [file join $out hints]
  write_hints [file join $out hints]
}

# RESULTS
write_netlist -flat -paths [file join $out $top.v]
write_register_record -flat [file join $out registers.tsv]
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_checks -path_count 20 -format end > [file join $out checks.txt]
report_checks -path_count 5 > [file join $out paths.txt]
report_self_check > [file join $out self_check.txt]

# Cells by unit, from the cells' instance paths (as write_netlist -paths gives them): a unit is
# the path down to its first instance named u_*. Tie cells and buffers count too.
set cells [get_cells *]
array set unit_cells {}
array set detail_cells {}
array set unit_area {}
array set unit_regs {}
array set vt_count {}
set total 0
set total_area 0.0
foreach cell $cells {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  # The unit: the instance path down to the first instance named u_*, so that a generate
  # block's copies (g_lane[1].u_lane) and the wrappers inside a unit count with it.
  set unit ""
  set path {}
  set parts [split [string map {/ .} $name] .]
  foreach part [lrange $parts 0 end-1] {
    lappend path $part
    if {[string match u_* $part]} { set unit [join $path .]; break }
  }
  set detail [join [lrange $parts 0 end-1] .]
  if {$detail eq ""} { set detail top }
  incr detail_cells($detail)
  if {$unit eq ""} { set unit top }
  set area [get_property $cell area]
  if {$area eq ""} { set area 0.0 }
  incr unit_cells($unit)
  if {![info exists unit_area($unit)]} { set unit_area($unit) 0.0; set unit_regs($unit) 0 }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  if {[regexp {^(DFF|ASYNC_DFF|SDF)} $ref]} { incr unit_regs($unit) }
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $ref -> tag]} { incr vt_count($tag) } else { incr vt_count(macro) }
  incr total
  set total_area [expr {$total_area + $area}]
}
set fh [open [file join $out units.tsv] w]
puts $fh "unit\tcells\tregisters\tarea_um2"
foreach unit [lsort [array names unit_cells]] {
  puts $fh [format "%s\t%d\t%d\t%.1f" $unit $unit_cells($unit) $unit_regs($unit) $unit_area($unit)]
}
puts $fh [format "total\t%d\t-\t%.1f" $total $total_area]
close $fh
set fh [open [file join $out units_detail.tsv] w]
puts $fh "instance_path\tcells"
foreach unit [lsort [array names detail_cells]] { puts $fh "$unit\t$detail_cells($unit)" }
close $fh
set fh [open [file join $out vt.tsv] w]
puts $fh "flavour\tcells\tpercent_of_standard_cells"
set standard [expr {$total - ([info exists vt_count(macro)] ? $vt_count(macro) : 0)}]
foreach tag [lsort [array names vt_count]] {
  puts $fh [format "%s\t%d\t%.1f" $tag $vt_count($tag) [expr {100.0 * $vt_count($tag) / $standard}]]
}
close $fh
set slvt [expr {[info exists vt_count(SL)] ? 100.0 * $vt_count(SL) / $standard : 0.0}]
puts "synth.tcl: $total cells, area [format %.1f $total_area] um2; by unit in [file join $out units.tsv]"
puts "synth.tcl: SLVT [format %.1f $slvt]% of the standard cells (at most $opt(slvt_max)%)"
if {$slvt > $opt(slvt_max)} {
  puts "synth.tcl: ERROR: too many SLVT cells; raise leak_price"
  exit 5
}
