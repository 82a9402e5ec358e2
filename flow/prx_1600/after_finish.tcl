# NAMES
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "net and cell [$inst getName] share a name, which the netlist cannot hold"
  }
}

# SLVT BY CLASS
# Cells that a swap made SLVT and that are SLVT still, by the class of the path that took them
set classes [dict create]
set channel [open $results/reports/slvt_cells.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} continue
  dict set classes [lindex $line 0] [lindex $line 1]
}
close $channel
set block [ord::get_db_block]
array set count {}
set cells 0
set swapped 0
set tree 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {![string match *_ASAP7_75t_SL $master]} continue
  set name [$inst getName]
  if {[dict exists $classes $name]} {
    incr count([dict get $classes $name])
    incr swapped
  } else {
    incr tree
  }
}
set channel [open $results/reports/slvt_final.txt w]
puts $channel [format "%-24s %6s" class cells]
foreach class [lsort [array names count]] {
  puts $channel [format "%-24s %6d" $class $count($class)]
}
puts $channel [format "%-24s %6d" "swapped, all classes" $swapped]
puts $channel [format "%-24s %6d" "clock tree" $tree]
puts $channel [format "SLVT %d of %d placed cells (%.1f%%)" [expr {$swapped + $tree}] $cells \
  [expr {100.0 * ($swapped + $tree) / $cells}]]
close $channel
