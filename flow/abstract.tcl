source [file join [file dirname [info script]] load.tcl]

set views $results/views
file mkdir $views

# SIGN-OFF CORNERS
# The functional SDC picks each port's reference register from the arrivals at every corner.
set view_corners {SS TT FF}
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach file [concat [corner_libraries $corner] [tree_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $results/final.odb
set_wire_values
foreach corner $view_corners {
  read_spef -corner $corner $results/final.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# VIEWS
write_abstract_lef -bloat_occupied_layers $views/prx.lef
write_verilog $views/prx.v

# The written driving cells name the slow library, which a session at TT or FF lacks, so
# the library is dropped and each corner takes its own BUFx4.
write_sdc -digits 3 $views/prx.sdc
set file [open $views/prx.sdc]
set constraints [read $file]
close $file
regsub -all {set_driving_cell -library \S+ } $constraints {set_driving_cell } constraints
set file [open $views/prx.sdc w]
puts -nonewline $file $constraints
close $file
