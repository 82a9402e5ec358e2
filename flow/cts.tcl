source [file join [file dirname [info script]] closing.tcl]

open_corners 4_place 0
set block [ord::get_db_block]

# TREE CELLS
# The SLVT cells join the library only here, so that no stage before the tree can use them.
read_lef -library $tree_lef

# CLOCK GATES
# Synthesis gives every gate the x1 RVT cell. On the longest branch a lane gate and a
# stage gate took 113 of the 394 ps of insertion; in the x2 LVT cell the tree came 38 ps
# sooner. The x4 cell was slower, its input weighing on the tree above it.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# BANK GATES
# Each bank's clock gate drives the bank's clock pin alone. It stands beside that pin, in
# the channel, and in the x4 size: an x1 gate took 220 ps to drive the pin at SS.
# The banks stay on their gates for the build: taken off, the gate was balanced as a
# register and the bank came its own delay late (600 ps against 383 at the registers).
set gate_gap [expr {round(($macro_halo + 0.5) * [$block getDefUnits])}]
set bank_gate_master [[ord::get_db] findMaster $bank_gate_cell]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    $gate swapMaster $bank_gate_master
    set pin [[$inst findITerm clk] getBBox]
    set macro [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
      set x [expr {[$macro xMin] - $gate_gap - $width}]
    } else {
      set x [expr {[$macro xMax] + $gate_gap}]
    }
    $gate setLocation $x [$pin yMin]
    $gate setPlacementStatus PLACED
  }
}
detailed_placement

# TREE
unset_dont_use [concat $clock_root_buffer $clock_buffers]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none
set_dont_use $tree_cells

# TRUNKS
# Nets of the tree that drive only tree cells and gates carry the lane trunks from the
# root to the tiles: wide and spaced, on the layers that set_routing_layers -clock gives.
# The network is followed from the clock ports through buffers, inverters and gates.
proc clock_output {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $name]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}
set trunk_nets {}
set pending {}
foreach port {clk apb_pclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inner 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output NULL
    if {[[$iterm getMTerm] getName] in {A CLK}} {
      set output [clock_output $inst]
    }
    if {$output eq "NULL"} {
      set inner 0
      continue
    }
    lappend pending $output
    incr loads
  }
  if {$inner && $loads} {
    lappend trunk_nets $net
  }
}
create_ndr -name clock_trunk -width [dict get $trunk_rule width] -spacing [dict get $trunk_rule spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk rule on [llength $trunk_nets] clock nets"

# REPAIR
# Port budgets count from the mean arrival at the registers, so the SDC is read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
timing_summary $results/reports/cts_before_repair.txt

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
timing_summary $results/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 30 -format end -corner SS >> $results/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} \
  -corner SS >> $results/reports/cts_timing.txt
report_checks -path_delay min -group_path_count 3 -format full -fields {fanout cap slew} \
  -corner FF >> $results/reports/cts_timing.txt
report_clock_skew -setup > $results/reports/cts_skew.txt
report_clock_skew -hold >> $results/reports/cts_skew.txt
report_clock_latency >> $results/reports/cts_skew.txt
report_cell_usage > $results/reports/cts_cells.txt
report_design_area

save_stage 5_cts
write_def $results/5_cts.def
