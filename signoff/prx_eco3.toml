include = ["signoff/prx_eco3.limits.toml", "signoff/prx.bumps.toml"]
design = "eco/prx_eco3.json"
patience = 3

# Layout stage that the layout and logic checks read
[vars]
layout = "final"

# The resynthesized RTL of ECO 3, for equiv; the layout is ECO 2's changed by the ECO script
[files]
synth = "build/prx_eco3/synth/prx.v"
def = "build/prx_eco3/$layout.def"
gds = "build/prx_eco3/$layout.gds"

[frozen]
start = "build/prx_eco2/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the ECO changes ECO 2 in its metal layers alone and keeps the released cells, footprint, pins and the supply mesh under the bumps"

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

# ECO 3 TARGETS
# The chip balances the demapper and the packet buffer to the released clock latency, 0.2916 ns
# at SS in release 1.1's sign-off, so the ECO keeps within 20 ps of it. The ECO is made in the
# metal layers alone, so it adds, removes, resizes and moves no cell. The core reset's paths
# keep ECO 2's margin, so there is no slack goal above the limits' zero.

[[goal]]
figure = "clock_latency_ns"
min = 0.2716
max = 0.3116

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
