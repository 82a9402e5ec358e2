# Run as: gatesyn tools/synth.tcl, with the settings in the environment (see tools.mk)

source flow/settings.tcl
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Scan flops come in after the floorplan
set_dont_use [concat $dont_use_cells SDF*]

# SOURCES
foreach file $env(SYNTH_RTL) {
  read_slang -top $env(SYNTH_TOP) $file
}
foreach {name value} $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $name=$value
}

# RULES
# Registers pair with the RTL by name, constant and equal ones too, so that the
# scan chains and the equivalence check see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The stages guide the equivalence check and leave the netlist as it is
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.txt
write_netlist -flat $out/prx.v
