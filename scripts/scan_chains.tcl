source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] scan_paths.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# TRACE
# Each line gives a flop by its Verilog name and whether its QN carries the inverse of the
# bit that entered scan_in. The last line of a chain gives scan_out in the same way.
set faults {}
set lines {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set inverted 0
  set position 0
  while 1 {
    set loads [chain_loads $net $inverted]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain has [llength $loads] loads after $position flops"
      break
    }
    lassign [lindex $loads 0] next inverted
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $next"
      }
      lappend lines "$chain\t$position\t$next\t$inverted"
      break
    }
    set name [string map {\\ {}} [$next getName]]
    if {[dict exists $seen $name]} {
      lappend faults "chain $chain meets $name a second time"
      break
    }
    dict set seen $name 1
    # The flop stores SI and drives its complement.
    set inverted [expr {!$inverted}]
    lappend lines "$chain\t$position\t$name\t$inverted"
    incr position
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at $name"
      break
    }
  }
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $name]} {
    lappend faults "$name is in no chain"
  }
}

set file [open $::env(SCAN_CHAIN_LIST) w]
puts $file [join $lines "\n"]
close $file
puts "scan_chains: [dict size $seen] flops in $scan_chain_count chains from $::env(SCAN_DB)"
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "scan_chains: $fault"
  }
  puts "scan_chains: [llength $faults] faults"
  exit 1
}
