# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef]

# Slow corner only until the tree is built; hold is then repaired at the fast one
set corner SS
proc corner_libraries {corner} {
  set lib_folder $::platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $lib_folder/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The SRAM has one view, read at every corner
  lappend files $lib_folder/fakeram_256x128.lib
}
set liberty_files [corner_libraries $corner]

# The clock tree's SLVT buffers and gates, which synthesis never sees
set tree_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
proc tree_libraries {corner} {
  set lib_folder $::platform/lib/NLDM
  list $lib_folder/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz \
    $lib_folder/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
}

set rc_file $platform/setRC.tcl
set tracks_file $platform/openRoad/make_tracks.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.63
set frozen_lanes 8                   ;# outline fixed at RTL freeze, from the synthesis of run record 009
set frozen_tile {66.528 99.360}
set aspect_ratio 1.5                 ;# height over width
set core_margin 2.16                 ;# die edge to core, on both row and M4 grids
set tile_x_grid 0.432                ;# site and M5 pitch
set tile_y_grid 2.16                 ;# row and M4 pitch
set macro_halo 1.08
set macro_spacing 0.048              ;# least gap between banks, one M4 pitch
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set shared_density 0.55              ;# fill of the shared logic's own region
set io_layer_side M6
set io_layer_south M5

# PDN
set rail_width 0.018
set rail_pitch 0.54
# At offset 0.3 one M5 strap ended 0.04 um over the M4 pin ends of the banks at the
# west edge, too little for a via; at 0.2 every strap lies clear of the pin ends or on them.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.2}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}
# M8 and M9 carry power only: straps of each rail alternate, so every bump's footprint
# covers several straps of its own rail, and a spacing of 1.1 clears the wide-metal rule
set m8_strap {width 1.6 spacing 1.1 pitch 5.4 offset 1.0}
set m9_strap {width 1.6 spacing 1.1 pitch 5.4 offset 1.0}
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# SCAN
set scan_enable_port test_scan_en
set scan_in_port test_scan_in
set scan_out_port test_scan_out
set scan_inverter INVx2_ASAP7_75t_R
set scan_stripe 8.64                 ;# height of one serpentine pass

# PLACE
set place_density 0.70
set lane_channel 2.16                ;# free strip inside each tile edge
set owner_fanout 24                  ;# nets above this join no cell to a lane
set port_buffer_cell BUFx3_ASAP7_75t_L
set min_routing_layer M2
set max_routing_layer M7
