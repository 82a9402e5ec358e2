include = ["signoff/prx_eco1.limits.toml", "signoff/prx.bumps.toml"]
design = "eco/prx_eco1.json"
patience = 3

# Layout stage that the layout and logic checks read
[vars]
layout = "final"

# The patched RTL's synthesis, for equiv; the layout is the released one changed by the ECO script
[files]
synth = "build/prx_eco1/synth/prx.v"
def = "build/prx_eco1/$layout.def"
gds = "build/prx_eco1/$layout.gds"

[frozen]
start = "build/prx/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO adds gates beside the lanes' TAG reset copies and memory test engines and moves no start cell"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight into the flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "bist"]
reason = "outside reset pins, each taken by its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle*"]
reason = "command request toggle of the APB side, taken into the core by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*acknowledge_toggle*"]
reason = "command acknowledge toggle of the core, taken into the APB side by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*apb_reset_held", "*core_reset_held", "*apb_reset_held_seen", "*core_reset_held_seen"]
reason = "latched reset flags and their confirmations, each held until the other side has seen it through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_shared.test_bist_done*"]
reason = "BIST done level of the core, synchronized into the APB status register"

[[crossing]]
scheme = "qualified"
from = ["*command_op*", "*command_target*", "*command_wdata*"]
reason = "command copy held on the APB side from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["*command_result*", "*command_error*"]
reason = "command result held in the core from the acknowledge toggle until the next command"

[[crossing]]
scheme = "qualified"
from = ["*bist_map*"]
reason = "BIST fail map, stable from BIST done until the next BIST or core reset, copied on the synchronized done"

# SCAN

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# ALLOWED

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the APB protection attributes are ignored by the completer"

# POWER

[power]
workload = "test=workload"

# ECO TARGETS
# In each lane a gate holds the TAG reset copy, gates hold the test engine's access and write,
# and an inverter gives the AND gates the complement of test_scan_en: 32 cells. Lanes 5 and 6
# need one gate more, since there the engine's signal reaches bank logic both before and
# behind a repeater that also feeds the engine's own registers (run record 016).

[[goal]]
figure = "cells_added"
min = 34
max = 34

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
