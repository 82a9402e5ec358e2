source [file join [file dirname [info script]] load.tcl]

# One corner a session. With several loaded, the fast model took the slow corner's delays.
set view_corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

define_corners $view_corner
foreach file [concat [corner_libraries $view_corner] [tree_libraries $view_corner]] {
  read_liberty $file
}
read_db $results/final.odb
set_wire_values
read_spef $results/final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)

write_timing_model -library_name prx_$view_corner -cell_name prx $views/prx_$view_corner.lib
