foreach settings $::env(POWER_SETTINGS) {
  source $settings
}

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
foreach file [first_of_each [concat [corner_libraries TT] [tree_libraries TT]]] {
  read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design prx

# LIBERTY OF EVERY CELL
# A cell without a Liberty model drops out of the power report without an error, so a library
# set that misses a threshold flavour would only lower the figures. Fillers, decaps and taps
# are physical only.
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

# CONSTRAINTS
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set period_ps [expr {round([get_property $clock period] * [sta::unit_scale time] * 1e12)}]
  foreach source [get_property $clock sources] {
    puts "POWER_CLOCK [get_full_name $source] $period_ps ps"
  }
}
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT)

# POWER
report_power -digits 6 >> $::env(POWER_REPORT)
