# LIBRARIES
# Every SLVT group is read at each corner, so that a cell that the swap makes SLVT keeps its
# timing arcs in every stage and in the power run. The tree's SLVT groups come with them.
proc corner_libraries {corner} {
  set lib_folder $::platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $lib_folder/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $lib_folder/fakeram_256x128.lib
}
set liberty_files [corner_libraries $corner]
proc tree_libraries {corner} {
  return {}
}
lappend cell_lefs $tree_lef

# SLVT logic only where the swap puts it: no repair, resize or hold fix may choose it
lappend dont_use_cells *_ASAP7_75t_SL

# PINS
# The pins are the released layout's, shape for shape
set pin_source build/prx/final.def

# SLVT SWAP
set swap_target 10                   ;# ps of setup slack that a swapped path must reach
set swap_rounds 8
set swap_paths_per_end 3             ;# paths a round takes from each end below the target

# ROUTE
set route_slew_margin 55             ;# percent of the slew limit, at global route
set route_cap_margin 20              ;# percent of the capacitance limit, at global route

# PLACE
# The fan-in of the command result stays in the shared region. Its selects by operation and
# lane were spread over the lane tiles, and the path from the operation register ran out to
# the far lanes and back (204 ps short at placement).
set shared_cones {u_shared.u_cmd_core.command_result* u_shared.u_cmd_core.command_error*}
