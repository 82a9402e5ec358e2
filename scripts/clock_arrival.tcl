# Run as: DEF=final.def SPEF=final.spef OUT=arrival.txt openroad -no_init -exit scripts/clock_arrival.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]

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
read_spef $::env(SPEF)

# SINKS
# Late arrival, derated, at every register and bank clock pin of each clock. Clock gates are not sinks.
array set late {}
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
  if {![get_property $pin is_register_clock]} continue
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    lappend late([get_full_name $clock]) [get_property $pin arrival_max_rise]
  }
}

# REPORT
set out [open $::env(OUT) w]
puts $out [format "%-10s %6s %7s %7s %7s %6s" clock sinks min mean max skew]
foreach clock [lsort [array names late]] {
  set values [lsort -real $late($clock)]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  puts $out [format "%-10s %6d %7.1f %7.1f %7.1f %6.1f" $clock [llength $values] \
    $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}
close $out
