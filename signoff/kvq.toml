include = ["signoff/kvq.limits.toml", "signoff/kvq.design.toml"]
design = "design.json"

[files]
synth = "build/kvq/synth/kvq.v"
def = "build/kvq/final/kvq.def"
gds = "build/kvq/final/kvq.gds"

# modes; the flow closes against the 1.1 GHz grade's constraints, and the
# same layout is signed at both grades
[[mode]]
name = "func"
sdc = ["constraints/kvq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_shift.sdc"]

# Power over the sustained full load: groups 1 to 4 streaming at one beat a
# cycle, with attention reads and flushes; the bench prints the window.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 2.0 is a new layout of release 1.4's function, a drop-in part for
# the slots that chip integration has placed with release 1.4's outline and
# pins, which are release 1.0's, as its placement stage placed them; make
# frozen-start builds that stage from release 1.0's commit.
[frozen]
start = "build/release-1.0/build/kvq/place/place.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps the outline, ports and pins of release 1.4, which are release 1.0's and which chip integration has placed"

# standard cells, spare cells included: the 1.1 GHz grade's area target,
# 5% above release 1.4's 8,651.7 um2 without spares (run record "Sign-off run
# 8"), plus the spares; one goal for both grades, as they sign one layout
[[goal]]
figure = "cell_area_um2"
max = 9144

# hand-off views that chip integration receives, refreshed by make views-commit;
# written from the 1.1 GHz constraints
[[rebuilt]]
committed = "views/kvq.lef"
built = "build/kvq/views/kvq.lef"

[[rebuilt]]
committed = "views/kvq_slow.lib"
built = "build/kvq/views/kvq_slow.lib"

[[rebuilt]]
committed = "views/kvq_fast.lib"
built = "build/kvq/views/kvq_fast.lib"

# The design's faults are planted once, in signoff/kvq-1100.toml: both grades
# sign the same RTL, bench and layout, and a fault fails a test of the
# function, which does not depend on the grade.
