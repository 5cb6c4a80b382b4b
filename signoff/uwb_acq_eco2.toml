# uwb_acq release 1.2 (retired search) sign-off configuration; the specification's limits are in the
# included file, the same as release 1.0's
include = "signoff/uwb_acq.limits.toml"
design = "designs/uwb_acq_eco2.json"
patience = 4

# The design and bench are the patched copy that `make eco2-source` writes into build/eco2/src, its
# synthesis is the copy's own, and the layout is release 1.1's final database after the ECO stages.
[files]
synth = "build/eco2/flow/synth/1_synth.v"
odb = "build/flow/eco2_final/6_final.odb"
gds = "build/flow/eco2_final/6_final.gds"

# The ECO takes fillers out only under its new cells and fills again with its own prefix. Sign-off's
# placement comparison leaves filler cells out, so they need no exception.
[frozen]
start = "build/flow/eco1_final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

# The kit ships an empty stub for the 128x64 model.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/src/tb/models/fakeram7_128x64.sv"]
lib = { slow = "build/views/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

# reset pin into its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by acq_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same reset pin and synchronizer in the shift mode, where scan_en is free"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"


# ECO size, set before the first layout trial from the first form of the patch (six registers, their input
# cones and the gates on tail_last), with room for a few hold buffers and for nets that the route may open
# beside them. The present patch has five registers and one more gate, on the grid request's drop term.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 400
