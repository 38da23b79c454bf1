source [file join [file dirname [info script]] .. flow settings.tcl]

set input $::env(VT_INPUT)
if {![file isfile $input]} {
  puts "check_vt_share FAIL: $input is missing"
  exit 1
}

# CELL MASTERS
# A database gives its instances. Any other file is a list of masters, one cell a line.
set masters {}
if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    lappend masters [$master getName]
  }
} else {
  set file [open $input]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend masters $line
    }
  }
  close $file
}

# SHARE
# Taps, fillers and decaps are physical only and do not count.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown $master
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] > 0 || $total == 0} {
  puts "check_vt_share FAIL: $total cells of a known flavor, [llength $unknown] of none ([lrange [lsort -unique $unknown] 0 4])"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set line [format "%d cells: RVT %d, LVT %d, SLVT %d (%.1f%%, at most %d%%) in %s" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $slvt_share_max $input]
if {$share > $slvt_share_max} {
  puts "check_vt_share FAIL: $line"
  exit 1
}
puts "check_vt_share PASS: $line"
