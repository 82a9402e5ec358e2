include = "signoff/prx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/prx/synth/prx.v"
def = "build/prx/final.def"
gds = "build/prx/final.gds"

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
reason = "command request toggle from the APB side, synchronized into the core"

[[crossing]]
scheme = "synchroniser"
from = ["*acknowledge_toggle*"]
reason = "command acknowledge toggle from the core, synchronized into the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["*reset_held*"]
reason = "each side's latched reset flag, held until the other side has seen it through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*command_target*", "*command_wdata*", "*command_op*"]
reason = "command copy held on the APB side from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["*result*"]
reason = "command result held in the core from the acknowledge toggle until the next command"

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
