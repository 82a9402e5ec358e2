# SPEED GRADE'S RECIPE
# Every SLVT group read at each corner, SLVT only where the swap puts it, the released pins,
# the route margins and the command result's fan-in in the shared region. The trial leaves
# it out (BASE_B_RECIPE=released).
if {![info exists ::env(BASE_B_RECIPE)] || $::env(BASE_B_RECIPE) ne "released"} {
  source flow/prx_1600/settings.tcl
}

# PINS
# The pins are the released layout's, shape for shape, in the trial too
set pin_source build/prx/final.def

# SPARE GROUPS
# Kinds and counts of a group's cells, all RVT, whose inputs sit on the group's own tie cell
set spare_kinds {INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx4 1 SDFHx1 2}
set spare_tie TIELOx1_ASAP7_75t_R
# The farthest point from a grid of pitch px by py is (px + py) / 2 away: 16.6 by 12.4 um
# keeps every cell in a 31 um channel within the 15 um reach, with two columns a channel.
set spare_columns 4                  ;# a tile's columns of groups
set spare_rows 8                     ;# a tile's rows of groups
# Rows on the tile edges run along the bands between bank rows, whose cells lie up to 7.4 um
# above or below the row, so the band's pitch is 13.3 um
set spare_band_columns 5
set spare_reach 15.0                 ;# um, Manhattan, cell centre to group centre

# SETUP RESERVE
# A metal-only fix adds one spare gate and its detour, 35 to 60 ps at SS, so every end keeps
# 60 ps. Repair aims at it and the swap a little beyond, for the wires that follow.
set setup_reserve 60                 ;# ps
set repair_setup_margin 65           ;# ps, every setup repair from placement on
set swap_target 70                   ;# ps
