# Leakage of a routed netlist at one corner, for scripts/power_ratio.py leakage. The build's
# settings choose the libraries as for the power run, at POWER_CORNER instead of TT.
foreach settings $::env(POWER_SETTINGS) {
  source $settings
}
set corner $::env(POWER_CORNER)

# A build's own settings may list a file that the common ones list too
proc first_of_each {files} {
  set kept {}
  foreach file $files {
    if {$file ni $kept} {
      lappend kept $file
    }
  }
  return $kept
}

read_lef $tech_lef
foreach lef [first_of_each [concat $cell_lefs $tree_lef $macro_lefs]] {
  read_lef $lef
}
foreach file [first_of_each [concat [corner_libraries $corner] [tree_libraries $corner]]] {
  puts "POWER_LIBERTY $file"
  read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design prx

# LIBERTY OF EVERY CELL
# As in power_ratio.tcl: a cell without a Liberty model would drop out of the figures
# without an error. Fillers, decaps and taps are physical only.
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists checked($name)] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set checked($name) 1
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    lappend unmodelled $name
  }
}
if {[llength $unmodelled]} {
  puts "POWER_UNMODELLED [llength $unmodelled] cell types of the netlist have no Liberty cell: [lsort $unmodelled]"
  exit 1
}
puts "Liberty cells for all [array size checked] cell types of the netlist"

# The clocks and parasitics of the power run. Leakage does not depend on the parasitics; the
# clocks set the state probabilities of the clock network, by which OpenSTA weighs the
# state-dependent leakage of the cells.
read_sdc $::env(SDC)
read_spef $::env(POWER_SPEF)

report_power -digits 6 > $::env(POWER_REPORT)

# LEAKAGE BY CELL TYPE
# OpenSTA's leakage of every instance with a Liberty cell, summed by cell type
set scene [sta::cmd_scene]
set instances 0
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {![info exists modelled($name)]} {
    set modelled($name) [expr {[sta::find_liberty_cell $name] ne "NULL"}]
  }
  if {!$modelled($name)} continue
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  if {![info exists count($name)]} {
    set count($name) 0
    set sum($name) 0.0
  }
  incr count($name)
  set sum($name) [expr {$sum($name) + $leakage}]
  incr instances
}
set handle [open $::env(POWER_CELLS) w]
foreach name [lsort [array names count]] {
  puts $handle [format "%s %d %.9e" $name $count($name) $sum($name)]
}
close $handle
puts "POWER_INSTANCES $instances instances with a Liberty cell, [array size count] cell types"
