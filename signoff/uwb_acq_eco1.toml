# uwb_acq release 1.1 (strongest-cell decision) sign-off configuration; the specification's limits are in
# the included file, the same as release 1.0's
include = "signoff/uwb_acq.limits.toml"
design = "designs/uwb_acq_eco1.json"
patience = 4

# The design and bench are the patched copy that `make eco1-source` writes into build/eco1/src, its
# synthesis is the copy's own, and the layout is release 1.0's final database after the ECO stages.
[files]
synth = "build/eco1/flow/synth/1_synth.v"
odb = "build/flow/eco1_final/6_final.odb"
gds = "build/flow/eco1_final/6_final.gds"

# The ECO takes fillers out only under its new cells and fills again with its own prefix. Sign-off's
# placement comparison leaves filler cells out, so they need no exception (an except of FILLER_* matched
# no change on r10's build).
[frozen]
start = "build/flow/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/shift.sdc"]

# The kit ships an empty stub for the 128x64 model.
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.sv"]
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


# ECO size. The first full trial, on r10's build (release 1.0's layout), added 115 cells, moved none and
# rerouted 256 nets; the bounds leave room for a few hold buffers and for the nets that a clean route
# of the same change may have to open beside the new cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 125

[[goal]]
figure = "nets_rerouted"
max = 400
