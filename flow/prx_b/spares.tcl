# SPARE GROUPS
# Each group is a tie cell and the spare cells whose inputs it holds, in two rows around a
# point of a regular grid: a tile's width over spare_columns, its height over spare_rows,
# with rows on the tile edges. Those rows run along the bands between bank rows, whose cells
# lie up to 7.4 um from the row, so they take spare_band_columns a tile. Points whose group
# would overlap a bank's keep-out are dropped. Detailed placement legalizes the groups.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
proc in_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Lower row: flops, tie and inverters; upper row: the gates
set lower_row {}
set upper_row {}
foreach {kind count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    if {[string match SDFH* $kind] || [string match INV* $kind]} {
      lappend lower_row [list $kind $index]
    } else {
      lappend upper_row [list $kind $index]
    }
  }
}
set lower_row [linsert $lower_row 1 [list [regsub {_ASAP7_75t_R$} $spare_tie ""] 0]]
proc master_of {kind} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no cell ${kind}_ASAP7_75t_R"
  }
  return $master
}
proc row_width {cells} {
  set width 0.0
  foreach cell $cells {
    set width [expr {$width + [[master_of [lindex $cell 0]] getWidth] / double($::dbu)}]
  }
  return $width
}
set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set group_height [expr {2 * $row_height}]

proc row_orientation {y} {
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at [expr {$y / double($::dbu)}] um"
}

set rows [expr {round(($core_y1 - $core_y0) / $tile_height)}]
set y_pitch [expr {$tile_height / $spare_rows}]
set group 0
set dropped 0
set map [open $results/reports/spare_groups.txt w]
puts $map [format "%-6s %9s %9s  %s" group x_um y_um cells]
for {set row 0} {$row <= $rows * $spare_rows} {incr row} {
  set y [expr {$core_y0 + $row * $y_pitch}]
  set columns [expr {$row % $spare_rows ? $spare_columns : $spare_band_columns}]
  set x_pitch [expr {$tile_width / $columns}]
  for {set column 0} {$column < $tile_columns * $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $x_pitch}]
    set x0 [expr {min(max($x - $group_width / 2, $core_x0), $core_x1 - $group_width)}]
    set y0 [expr {min(max($y - $group_height / 2, $core_y0), $core_y1 - $group_height)}]
    set x0 [expr {$core_x0 + round(($x0 - $core_x0) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + round(($y0 - $core_y0) / $row_height) * $row_height}]
    if {[in_keepout $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]} {
      incr dropped
      continue
    }

    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    $tie_net setSigType SIGNAL
    set names {}
    foreach cells [list $lower_row $upper_row] row_y [list $y0 [expr {$y0 + $row_height}]] {
      set cell_x $x0
      set db_y [expr {round($row_y * $dbu)}]
      foreach cell $cells {
        lassign $cell kind index
        set master [master_of $kind]
        set name spare_${group}_${kind}_${index}
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [row_orientation $db_y]
        $inst setLocation [expr {round($cell_x * $dbu)}] $db_y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          } elseif {[[$iterm getMTerm] getName] eq "L"} {
            $iterm connect $tie_net
          }
        }
        lappend names $name
        set cell_x [expr {$cell_x + [$master getWidth] / double($dbu)}]
      }
    }
    puts $map [format "%-6d %9.3f %9.3f  %s" $group [expr {$x0 + $group_width / 2}] \
      [expr {$y0 + $group_height / 2}] $names]
    incr group
  }
}
close $map
global_connect

# KEEP
# Repair and the ECO stage may remove a cell without a load, so the gates and buffers are
# dont_touch, as is each tie net, which repair would otherwise buffer. The flops keep no
# dont_touch, since the tree builder stops at one; they are counted by name at the end.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spare groups: %d placed, %d grid points in keep-outs, %.3f x %.3f um a group" \
  $group $dropped $group_width $group_height]
