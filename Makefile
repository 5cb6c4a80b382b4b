# uwb_acq

# testbench
include bench.mk

# synthesis, floorplan and placement
include flow/flow.mk

# the project's own checks
include checks.mk

# continuous integration
include ci.mk

# clock tree, routing, ECO, final views, hand-off and sign-off
include flow/backend.mk

# release 1.1, the strongest-cell decision, on a patched copy
include eco.mk
# release 1.2, the retired search, on a patched copy
include eco2.mk
