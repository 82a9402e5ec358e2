# FUNCTIONAL MODE WITHOUT DRIVING CELLS
# As for the released views: a driving cell on the clock port enters every arc of a timing
# model, so set_driving_cell is made a no-op while the functional SDC is read.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
source constraints/prx_1600/func.sdc
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
