# Run as: DEF=7_route.def SDC=func.sdc OUT=slew.txt openroad -no_init -exit flow/slew_check.tcl
# The router's timing engine read 169 ps of slew at the far pins of a 150 um net that the
# sign-off timer, on the same parasitics, read at 355 ps, over the 320 ps limit. This step
# times the routed design as sign-off does, so that the ECO stage can repair what it finds.
source [file join [file dirname [info script]] settings.tcl]

# ROUTED DESIGN AT SS
foreach file [concat [corner_libraries SS] [tree_libraries SS]] {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $tree_lef $macro_lefs] {
  read_lef $file
}
read_def $::env(DEF)
set clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
# The technology LEF gives vias no resistance, so each cut layer takes the platform's
# estimate for it, which is in kohm, as sign-off's extraction does.
set file [open $rc_file]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

# REPORT
# One line a pin over its slew or capacitance limit, with VIOLATED, as the flow's own report
# has it, then their count, which readers of the report require
report_check_types -max_slew -max_capacitance -violators > $::env(OUT)
set channel [open $::env(OUT) a]
puts $channel "violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
close $channel
