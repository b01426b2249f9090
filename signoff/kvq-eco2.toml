# ECO 2, release 1.3: STATUS bit 4 and the new ID on spare gates, a metal-only
# change on release 1.2's final layout. Same limits and design settings as
# release 1.2; the design, its netlist and layout are the patched copy's.
include = ["signoff/kvq.limits.toml", "signoff/kvq.design.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/kvq.v"
def = "build/eco2/final/kvq.def"
gds = "build/eco2/final/kvq.gds"

# Release 1.2's masks are made: every cell, its master and place, fill
# included, stays, and so do the clock tree, the pins and the outline. The
# touched nets are routed again on M2 to M4, and the route plan shows wires
# above M4 on two of them only (M5 and V4), so every layer from V5 up keeps
# release 1.2's shapes. make eco2 checks that this list equals the stage's own.
[frozen]
start = "build/kvq/final/kvq.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 changes metal only, on release 1.2's layout, whose base layers and upper metals are made"

# the ECO's own target: the nets whose wires changed, as measured after
# routing (18, all of them in the route plan), with 6 more allowed for a
# different choice of spares, which can free another tie net and its neighbour
[[goal]]
figure = "nets_rerouted"
max = 24

# hand-off views of release 1.3, refreshed by make eco2-views-commit
[[rebuilt]]
committed = "views/release-1.3/kvq.lef"
built = "build/eco2/views/kvq.lef"

[[rebuilt]]
committed = "views/release-1.3/kvq_slow.lib"
built = "build/eco2/views/kvq_slow.lib"

[[rebuilt]]
committed = "views/release-1.3/kvq_fast.lib"
built = "build/eco2/views/kvq_fast.lib"

# STATUS bit 4 set at FREE_COUNT <= FREE_LOW, in STATUS only, which the
# free_low run catches on its STATUS check at the threshold
[[fault]]
name = "status_low_or_equal"
patch = "tests/faults/eco2_status_low_or_equal.patch"
build = "make eco2-sources"
fails = "bench:run/test=free_low"

# the same fault, named by the STATUS check's own message in the bench's
# Verilator runs of the patched copy
[[fault]]
name = "status_low_or_equal_message"
patch = "tests/faults/eco2_status_low_or_equal.patch"
command = "make eco2-sources eco2-bench"
says = "STATUS bit 4 reads 1, expected 0"
