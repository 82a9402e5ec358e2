source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set results $::env(RESULTS)
file mkdir $results $results/reports

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc set_wire_values {} {
  source $::rc_file
  # M8 and M9 carry only the mesh, and the platform leaves them without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
}

proc open_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_sdc $::env(SDC)
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
}
