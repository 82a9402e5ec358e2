# RELEASED PINS
# Every signal pin takes the released layout's shape and place, so the speed grade drops into
# the released footprint. A pin that the released layout lacks, or one left over, fails.
set channel [open $pin_source]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_section]} {
  error "no PINS section in $pin_source"
}
set released [dict create]
foreach entry [regexp -all -inline {\n    - [^;]*;} "\n$pins_section"] {
  if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} continue
  if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        [string trim $entry] -> name layer x1 y1 x2 y2 status x y]} {
    error "pin entry not understood in $pin_source: [string trim $entry]"
  }
  dict set released $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getDefUnits] != 1000} {
  error "pin import expects 1000 database units a micron"
}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $released $name]} {
    error "pin $name is not in $pin_source"
  }
  lassign [dict get $released $name] layer_name x1 y1 x2 y2 status
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  # The database calls the DEF's FIXED status FIRM
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  dict unset released $name
  incr placed
}
if {[dict size $released]} {
  error "pins of $pin_source missing here: [dict keys $released]"
}
puts "released pins placed: $placed"

save_stage 1_floorplan
