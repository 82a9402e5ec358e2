source [file join [file dirname [info script]] load.tcl]

# CORNERS
# Setup is repaired and judged at SS, hold at FF.
set corners {SS FF}

# CLOCK TREE
# The tree's buffers and gates are SLVT, which no other step may use. In LVT the latest
# register came 394 ps after the clock port at SS, over the 380 ps that the plan allows.
set tree_cells *_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5             ;# RC of tree estimates
set clock_gate_cell ICGx2_ASAP7_75t_SL
set bank_gate_cell ICGx4_ASAP7_75t_SL
set clock_max_skew 45               ;# ps, of the 60 that the plan allows
set trunk_layers M6-M7              ;# clock nets that drive only tree cells and gates
set trunk_rule {width *2 spacing *2}
set hold_margin 5                   ;# ps, on top of the SDC's hold uncertainty

# ROUTE
set signal_layers M2-M7
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
set rcx_rules $platform/rcx_patterns.rules
set route_least_slack -30           ;# ps at global route, below which detailed routing waits
set route_time_limit 1800           ;# s of detailed routing; a clean route took 30

# Both corners, and a mode's SDC as it reads once the tree is built
proc open_corners {name {tree_built 1} {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [concat [corner_libraries $corner] [tree_libraries $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  set_wire_values
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use [concat $::dont_use_cells $::tree_cells]
  set_routing_layers -signal $::signal_layers -clock $::trunk_layers
}

# Setup is worst at SS and hold at FF, so the worst over both corners is each one's
proc timing_summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
}
