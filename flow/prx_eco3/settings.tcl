# ECO 3 changes ECO 2 in its metal layers alone, so its cells and libraries are base B's
source flow/prx_b/settings.tcl
