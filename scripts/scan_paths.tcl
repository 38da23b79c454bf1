# LOADS OF A CHAIN NET
# The scan flops and scan_out ports that a chain net reaches, each with the parity of the
# inverters on the way: buffers and inverters that repair put on chain nets are followed, the
# clock inverters (CKINVDC) that it also takes for data among them, and so are the spare gates
# in front of a flop added by a metal-only change.
proc chain_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list $inst $inverted]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_loads $output [expr {$inverted ^ [regexp {^(INV|CKINVDC)} $master]}]]
      }
    } else {
      set flop [scan_mux_flop $iterm $inverted]
      if {$flop ne {}} {
        lappend found $flop
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

# SCAN PATHS THROUGH SPARE GATES
# A flop added by a metal-only change is a plain flop, and the chain reaches its D through
# spare gates. The first of them is a two-input gate that scan_en opens: a NAND2 whose other
# input is scan_en, or a NOR2 whose other input is its complement. From there the path runs
# through spare gates, each the only load of the one before, to the D pin of a plain flop.
# Every gate but a buffer inverts the bit, and the count is returned with the flop.

# 1 when a net carries scan_en, 0 its complement, -1 neither: its drivers are followed through
# buffers and inverters to the port
proc scan_enable_polarity {net} {
  set inverted 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINVDC)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ [regexp {^(INV|CKINVDC)} $master]}]
      }
    }
    set net $next
  }
  return -1
}

proc scan_mux_flop {iterm inverted} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match spare_g* [$inst getName]] || ![regexp {^(NAND2|NOR2)} $master]} {
    return {}
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  set opens [expr {[string match NAND2* $master] ? 1 : 0}]
  if {[scan_enable_polarity [[$inst findITerm $other] getNet]] != $opens} {
    return {}
  }
  for {set depth 0} {$depth < 6} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return {}
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        set sink $load
      }
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[[$sink getMTerm] getName] eq "D" && [string match DFFHQN* $master]} {
      return [list $inst $inverted]
    }
    if {![string match spare_g* [$inst getName]]} {
      return {}
    }
  }
  return {}
}
