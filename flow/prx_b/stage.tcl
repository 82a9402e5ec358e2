# Runs a released stage or check script for base B, with base B's settings (which take the
# speed grade's) read right after the released ones. Spare groups go in after the second global
# placement, ahead of the port buffers and repair, and every setup repair aims at the reserve.
# BASE_B_RECIPE=released leaves out the speed grade's settings, region and swaps (the trial).
set recipe [expr {[info exists ::env(BASE_B_RECIPE)] ? $::env(BASE_B_RECIPE) : "base_b"}]

rename source released_source
proc source {args} {
  uplevel 1 [list released_source {*}$args]
  set file [lindex $args end]
  if {[file tail $file] eq "settings.tcl"
      && [file normalize [file dirname $file]] eq [file normalize flow]} {
    uplevel #0 [list released_source flow/prx_b/settings.tcl]
  }
  if {[file tail $file] eq "tiles.tcl" && $::recipe ne "released"} {
    uplevel #0 [list released_source flow/prx_1600/place_groups.tcl]
  }
}

# The port buffers come right after the regions are released
if {[file tail $::env(SCRIPT)] eq "place.tcl"} {
  rename buffer_ports released_buffer_ports
  proc buffer_ports {args} {
    uplevel #0 [list released_source flow/prx_b/spares.tcl]
    uplevel 1 [list released_buffer_ports {*}$args]
  }
}

if {$recipe ne "released"} {
  rename repair_timing released_repair_timing
  proc repair_timing {args} {
    if {"-setup" in $args} {
      set index [lsearch $args -setup_margin]
      if {$index < 0} {
        lappend args -setup_margin $::repair_setup_margin
      } else {
        lset args [expr {$index + 1}] [expr {max([lindex $args $index+1], $::repair_setup_margin)}]
      }
    }
    uplevel 1 [list released_repair_timing {*}$args]
  }
}

source $::env(SCRIPT)
set after flow/prx_b/after_[file rootname [file tail $::env(SCRIPT)]].tcl
if {[file exists $after]} {
  source $after
}
