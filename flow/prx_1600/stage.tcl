# Runs a released stage or check script, with the speed grade's settings read right after the
# released ones and its own steps, where it has any, after the released script.
rename source released_source
proc source {args} {
  uplevel 1 [list released_source {*}$args]
  set file [lindex $args end]
  if {[file tail $file] eq "settings.tcl"
      && [file normalize [file dirname $file]] eq [file normalize flow]} {
    uplevel #0 [list released_source flow/prx_1600/settings.tcl]
  }
  # The placement reads the tile grid right before it makes its regions
  if {[file tail $file] eq "tiles.tcl"} {
    uplevel #0 [list released_source flow/prx_1600/place_groups.tcl]
  }
}

source $::env(SCRIPT)
set after flow/prx_1600/after_[file rootname [file tail $::env(SCRIPT)]].tcl
if {[file exists $after]} {
  source $after
}
