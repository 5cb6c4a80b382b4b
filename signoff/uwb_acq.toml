# uwb_acq sign-off configuration; the specification's limits are in the included file
include = "signoff/uwb_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/6_final.odb"
gds = "build/flow/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's macro Liberty carries placeholder energies and leakage, and the sign-off adds the
# specification's macro powers to them. These views are the kit's files without power groups,
# written by scripts/macro_liberty.py, so that each macro counts exactly its specified figure.
# The kit ships an empty stub for the 128x64 model.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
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
