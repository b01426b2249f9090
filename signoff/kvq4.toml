include = ["signoff/kvq4.limits.toml", "signoff/kvq.design.toml"]
design = "designs/kvq4.json"

[files]
synth = "build/kvq4/synth/kvq.v"
def = "build/kvq4/final/kvq.def"
gds = "build/kvq4/final/kvq.gds"

# modes; the four-lane part is closed and signed at 1.0 GHz
[[mode]]
name = "func"
sdc = ["constraints/kvq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_shift.sdc"]

# Sign-off's power figure is taken over the workload run's window as the bench
# prints it, from the first beat of group 1 to the last of group 4. At four
# lanes group 1 still fills at a beat a cycle while group 0 is flushed, so the
# window ingests 572 per mille, above the sustained 500. The own power check
# takes its idle and attention-only shares over the groups that fill at the
# flush's pace instead (scripts/power --full-window sustained).
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# hand-off views of the four-lane part, refreshed by make DESIGN=kvq4 views-commit
[[rebuilt]]
committed = "views/kvq4/kvq.lef"
built = "build/kvq4/views/kvq.lef"

[[rebuilt]]
committed = "views/kvq4/kvq_slow.lib"
built = "build/kvq4/views/kvq_slow.lib"

[[rebuilt]]
committed = "views/kvq4/kvq_fast.lib"
built = "build/kvq4/views/kvq_fast.lib"

# The design's faults are planted once, in signoff/kvq-1100.toml: the
# four-lane part runs the same RTL and bench with another define, and each
# fault fails a run of the function that does not depend on the lane count.
