source flow/prx_1600/after_floorplan.tcl
