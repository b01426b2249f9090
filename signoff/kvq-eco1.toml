# ECO 1, release 1.1: FREE_LOW, IRQ_STATUS bit 5 and the new ID, as an ECO on
# release 1.0's final layout. Same limits as release 1.0; the design, its
# netlist and layout are the patched copy's.
include = ["signoff/kvq.limits.toml", "signoff/kvq.design.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/kvq.v"
def = "build/eco1/final/kvq.def"
gds = "build/eco1/final/kvq.gds"

# Release 1.0's final layout is the start. Ports, pin shapes and order, the
# outline and every start cell's place stay; new cells take free sites.
[frozen]
start = "build/kvq/final/kvq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 changes logic on release 1.0's layout, which chip integration has placed"

# the ECO's own targets: no start cell moved, and at most twice the cells of
# the synthesized difference (93, from eco/logic_patch.py on the patched RTL)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 186

# hand-off views of release 1.1, refreshed by make eco1-views-commit
[[rebuilt]]
committed = "views/release-1.1/kvq.lef"
built = "build/eco1/views/kvq.lef"

[[rebuilt]]
committed = "views/release-1.1/kvq_slow.lib"
built = "build/eco1/views/kvq_slow.lib"

[[rebuilt]]
committed = "views/release-1.1/kvq_fast.lib"
built = "build/eco1/views/kvq_fast.lib"

# the free-list comparison off by one (FREE_COUNT <= FREE_LOW), which the new
# run catches at the threshold
[[fault]]
name = "free_low_off_by_one"
patch = "tests/faults/eco1_free_low_off_by_one.patch"
build = "make eco1-sources"
fails = "bench:run/test=free_low"
