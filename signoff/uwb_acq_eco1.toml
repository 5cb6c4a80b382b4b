# uwb_acq release 1.1 (strongest-cell decision) sign-off configuration; the specification's limits are in
# the included file, the same as release 1.0's
include = "signoff/uwb_acq.limits.toml"
design = "designs/uwb_acq_eco1.json"
patience = 4

# The design and bench are the patched copy that `make eco1-source` writes into build/eco1/src.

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

[[macro]]
name = "fakeram_256x128"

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

# Layout ECO, not yet written: [files] (the patched copy's synthesis, the ECO's database and GDS), the
# macros' Liberty views as in release 1.0's configuration, [frozen] against release 1.0's final database
# (ports, pins, pin order, outline, and placement with filler cells excepted) and the goals on cells
# added and nets rerouted. Until then only the function checks run from this file.
