source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design prx
read_sdc $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes $::env(LANES)

# AREA AFTER SCAN
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# TILE GRID
# One shared tile in the southwest corner, lanes row by row from the south.
set tiles [expr {$lanes + 1}]
set columns [expr {int(ceil(sqrt($tiles)))}]
set rows [expr {int(ceil(double($tiles) / $columns))}]
proc tile_of_lane {lane} {
  set tile [expr {$lane + 1}]
  list [expr {$tile / $::columns}] [expr {$tile % $::columns}]
}

# OUTLINE
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set tile_width [expr {round($core_width / $columns / $tile_x_grid) * $tile_x_grid}]
set tile_height [expr {round($core_width * $aspect_ratio / $rows / $tile_y_grid) * $tile_y_grid}]

# The outline was fixed at RTL freeze and no longer follows the netlist's area
if {[info exists frozen_tile] && $lanes == $frozen_lanes} {
  lassign $frozen_tile tile_width tile_height
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
if {$tile_width < 2 * $macro_width + 10.0 || $tile_height < $macro_height + 2 * $macro_halo} {
  error "tile $tile_width x $tile_height um cannot hold two macros and a channel"
}

set core_width [expr {$columns * $tile_width}]
set core_height [expr {$rows * $tile_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $results/reports/floorplan.txt w]
puts $summary [format "lanes %d, tiles %d x %d of %.3f x %.3f um" $lanes $columns $rows $tile_width $tile_height]
puts $summary [format "cells %d, area after scan %.1f um2, macros %d of %.1f um2" $cell_count $cell_area [llength $macros] $macro_area]
puts $summary [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $utilization]
close $summary

set grid [open $results/tiles.tcl w]
puts $grid [list set tile_columns $columns]
puts $grid [list set tile_width $tile_width]
puts $grid [list set tile_height $tile_height]
close $grid

# MACROS
# Bank A is mirrored to the tile's west edge and bank B sits at its east edge, so that
# both pin columns face the lane's channel. Neighbouring tiles' banks meet back to back.
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane] || ![regexp {u_bank_([ab])} $name -> bank]} {
    error "macro $name belongs to no lane bank"
  }
  lassign [tile_of_lane $lane] row column
  set tile_x [expr {$core_margin + $column * $tile_width}]
  set tile_y [expr {$core_margin + $row * $tile_height}]
  set y [snap_down [expr {$tile_y + ($tile_height - $macro_height) / 2}] $tile_y_grid]
  if {$bank eq "a"} {
    place_macro -macro_name $name -location [list $tile_x $y] -orientation MY
  } else {
    # Banks of neighbouring tiles meet back to back with at least one M4 space between
    # them: 0.02 um apart, their M4 obstructions broke the spacing rule.
    set x [snap_down [expr {$tile_x + $tile_width - $macro_width - $macro_spacing}] 0.054]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
}

# SHARED REGION
# The shared logic, the lane gates and their enable registers stay in a box at the
# clock entry, sized to their area, so the rest of the tile is free for lanes 0 and 2.
set shared_area 0.0
set shared_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_shared*" $name] || [regexp {^gen_lane\\?\[\d+\\?\]\.(u_lane_gate|lane_gate_enable)} $name]} {
    lappend shared_insts $inst
    set shared_area [expr {$shared_area + [master_area [$inst getMaster]]}]
  }
}
set shared_side [expr {min(sqrt($shared_area / $shared_density), $tile_width, $tile_height)}]
set shared_side [expr {ceil($shared_side / $tile_y_grid) * $tile_y_grid}]
set region [odb::dbRegion_create $block shared]
odb::dbBox_create $region \
  [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($core_margin + $shared_side) * $dbu)}] [expr {round(($core_margin + $shared_side) * $dbu)}]
set group [odb::dbGroup_create $region shared]
foreach inst $shared_insts {
  $group addInst $inst
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Clock and reset enter at the southwest corner; each lane row has its inputs on the
# west edge and its outputs on the east edge; APB and test pins line the shared tile.
proc bus_bits {name width lane} {
  set bits {}
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set m5_pitch 0.048
place_pin -pin_name clk -layer $io_layer_south -location [list [expr {$core_margin + 40 * $m5_pitch + 0.012}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name rst_n -layer $io_layer_south -location [list [expr {$core_margin + 60 * $m5_pitch + 0.012}] 0] \
  -pin_size {0.024 0.5} -force_to_die_boundary

for {set row 0} {$row < $rows} {incr row} {
  set inputs {}
  set outputs {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[lindex [tile_of_lane $lane] 0] != $row} continue
    lappend inputs {*}[bus_bits lane_valid 1 $lane] {*}[bus_bits lane_data 32 $lane] {*}[bus_bits lane_path 8 $lane]
    foreach {name width} {pkt_valid 1 pkt_data 32 pkt_path 8 pkt_sop 1 pkt_eop 1 pkt_bytes 3 pkt_status 3} {
      lappend outputs {*}[bus_bits $name $width $lane]
    }
  }
  set low [expr {$core_margin + $row * $tile_height + 2.0}]
  set high [expr {$core_margin + ($row + 1) * $tile_height - 2.0}]
  if {[llength $inputs]} {
    set_io_pin_constraint -pin_names $inputs -region left:$low-$high
    set_io_pin_constraint -pin_names $outputs -region right:$low-$high
  }
}

set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match apb_* $name] || [string match test_* $name]} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$core_margin + 4.0}]-[expr {$core_margin + $tile_width - 2.0}]
place_pins -hor_layers $io_layer_side -ver_layers $io_layer_south

report_design_area
save_stage 1_floorplan
