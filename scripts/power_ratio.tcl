source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $tree_lef $macro_lefs] {
  read_lef $lef
}
foreach file [concat [corner_libraries TT] [tree_libraries TT]] {
  read_liberty $file
}
read_verilog $::env(POWER_NETLIST)
link_design prx
read_sdc $::env(SDC)
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT)

# POWER
report_power -digits 6 >> $::env(POWER_REPORT)
