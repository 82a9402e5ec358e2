source [file join [file dirname [info script]] settings.tcl]

read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]

# Repair may put buffers and inverter pairs into a link, so each link is searched
# through buffers and inverters, and the inversions are counted on the way.
proc follow_link {net depth inverted} {
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port*" [$bterm getName]]} {
      return [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst] $inverted]
    }
  }
  if {$depth >= 32} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set found [follow_link [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
        [expr {$inverted ^ [string match *INV $kind]}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set report [open $::env(RESULTS)/reports/scan_trace.txt w]
puts $report [format "%-6s %6s %10s  %s" chain flops "out = in" "scan output"]
set broken 0
set chains [expr {2 * $::env(LANES) + 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops 0
  set inverted 0
  while {$flops <= [llength [$block getInsts]]} {
    set found [follow_link $net 0 0]
    if {$found eq ""} {
      puts $report [format "%-6d %6d %10s  %s" $chain $flops - "broken"]
      incr broken
      break
    }
    lassign $found kind object link_inverted
    set inverted [expr {$inverted ^ $link_inverted}]
    if {$kind eq "port"} {
      # every flop inverts once at QN
      set same [expr {($inverted + $flops) % 2 == 0 ? "yes" : "no"}]
      puts $report [format "%-6d %6d %10s  %s" $chain $flops $same $object]
      if {$same ne "yes" || $object ne "$scan_out_port\[$chain\]"} {
        incr broken
      }
      break
    }
    incr flops
    set net [[$object findITerm QN] getNet]
  }
}
close $report
if {$broken} {
  error "$broken scan chains are broken or inverted, see reports/scan_trace.txt"
}
