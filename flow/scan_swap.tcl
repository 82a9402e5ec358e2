source [file join [file dirname [info script]] load.tcl]

open_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_term [$block findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# SWAP
# The kit's scan flop has no Q and no reset, so each DFFHQNx<n> becomes SDFHx<n>
# by hand: the stock replacement command crashes on this kit.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_.)$} $master_name -> drive suffix]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      lappend others "[$inst getName] $master_name"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set report [open $results/reports/scan_swap.txt w]
puts $report "swapped $swapped flops to scan flops"
puts $report "other sequential cells: [llength $others]"
foreach line $others {
  puts $report "  $line"
}
close $report
if {[llength $others]} {
  error "[llength $others] registers have no scan twin, see reports/scan_swap.txt"
}

report_design_area
save_stage 3_scan_swap
