# SHARED CONES
# Combinational fan-in of the named registers, back to registers, ports and macros, joins the
# shared group, and the shared region grows to hold it at its own density.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set group [$block findGroup shared]
set region [$block findRegion shared]
if {$group eq "NULL" || $region eq "NULL"} {
  error "no shared region from the floorplan"
}
set frontier {}
foreach pattern $shared_cones {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend frontier [$inst findITerm D]
    }
  }
}
if {![llength $frontier]} {
  error "no register matches $shared_cones"
}
array set cone {}
set cone_area 0.0
while {[llength $frontier]} {
  set next {}
  foreach iterm $frontier {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [info exists cone($inst)]} continue
      set cone($inst) 1
      set cone_area [expr {$cone_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
  }
  set frontier $next
}
foreach inst [array names cone] {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

set box [lindex [$region getBoundaries] 0]
set side [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
set grown [expr {sqrt($side * $side + $cone_area / $shared_density)}]
set grown [expr {ceil($grown / $tile_y_grid) * $tile_y_grid}]
# The region grows by an east and a north strip, since its first box cannot be changed
set x0 [$box xMin]
set y0 [$box yMin]
set old [$box xMax]
set new [expr {$x0 + round($grown * $dbu)}]
odb::dbBox_create $region $old $y0 $new $new
odb::dbBox_create $region $x0 $old $old $new
puts [format "shared region %.2f um square for %d more cells (%.1f um2), was %.2f" \
  $grown [array size cone] $cone_area $side]
