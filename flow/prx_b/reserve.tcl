# Run as: DEF=final.def SPEF=final.spef SDC=func.sdc OUT=reserve.txt openroad -no_init -exit flow/prx_b/stage.tcl
# with SCRIPT set to this file: ends under 100 ps of setup slack at SS, by class, on the final wires
source [file join flow settings.tcl]
source flow/prx_1600/classes.tcl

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
read_spef $::env(SPEF)

set reserve_window 100               ;# ps, ends listed by class below this slack
failing_by_class $::env(OUT) $reserve_window
set channel [open $::env(OUT) a]
puts $channel "ends under $reserve_window ps of setup slack at SS, $::env(SDC), worst [format %.1f [sta::worst_slack -max]] ps"
close $channel
