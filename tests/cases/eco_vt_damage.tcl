source flow/closing.tcl

open_corners 7_route
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $results/damage.spef
foreach corner $corners {
  read_spef -corner $corner $results/damage.spef
}

proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  dict values $cells
}

proc swap_flavour {cells from to} {
  set swapped 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_$from $master]} continue
    set other [get_lib_cells -quiet */[string range $master 0 end-[string length $from]]$to]
    if {[llength $other]} {
      replace_cell $cell [lindex $other 0]
      incr swapped
    }
  }
  return $swapped
}

# SWAPS
# LVT cells on the worst setup paths at SS become RVT, and RVT cells on the worst hold paths
# at FF become LVT. The flavours share footprint and pins, so every wire stays valid.
set slow [path_cells [find_timing_paths -path_delay max -scenes SS -path_group clk \
  -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]]
set fast [path_cells [find_timing_paths -path_delay min -scenes FF \
  -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]]
puts "[swap_flavour $slow L R] cells slowed, [swap_flavour $fast R L] cells sped up"

timing_summary $results/reports/damage_timing.txt
file delete $results/damage.spef
save_stage 7_route
