source [file dirname [info script]]/common.tcl

load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# FLOP SWAP
# The swap is done in the database because the scan insertion command crashes on this kit.
# Each flop keeps its name, drive and flavor, and its SI pin stays open until stitching.
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive flavor
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# REPORT
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    dict lappend kept [$master getName] [$inst getName]
  }
}
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
dict for {master names} $kept {
  puts $report "kept [llength $names] $master"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
puts "Swapped $swapped flops for scan flops"

save_stage 3_scan_swap
