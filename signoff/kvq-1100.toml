include = ["signoff/kvq-1100.limits.toml", "signoff/kvq.design.toml"]
design = "design.json"

[files]
synth = "build/kvq/synth/kvq.v"
def = "build/kvq/final/kvq.def"
gds = "build/kvq/final/kvq.gds"

# modes; the flow closes against the 1.1 GHz grade's constraints, and the
# same layout is signed at both grades
[[mode]]
name = "func"
sdc = ["constraints/kvq-1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_shift.sdc"]

# Power over the sustained full load: groups 1 to 4 streaming at one beat a
# cycle, with attention reads and flushes; the bench prints the window.
# The run is at the 909 ps period: the bench takes the first period_ns given.
[power]
workload = "test=workload +period_ns=0.909"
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

# Faults of this design. Each patch undoes one fix of the design review, or
# leaves a register without reset for the four-state run after reset.

# undoes RR1: the refill no longer waits for the slot's removal
# attn_every reads the refill's first word in every cycle around each
# removal, whatever the seed, and a read accepted before the removal returns
# the new group's word.
[[fault]]
name = "refill_before_removal"
patch = "tests/faults/refill_before_removal.patch"
fails = "bench:run/test=attn_every"

# RR1 undone, four-state bench
[[fault]]
name = "refill_before_removal_four_state"
patch = "tests/faults/refill_before_removal.patch"
command = "tools/bench_four_state.sh"
says = "attn_every FAIL"

# undoes DR7: the reset flag is not stretched for the cfg_clk side
[[fault]]
name = "short_reset_flag"
patch = "tests/faults/short_reset_flag.patch"
fails = "bench:run/test=rst_cfg"

# undoes RR3: the request copy is not held while the reset flag is set
[[fault]]
name = "crossing_not_held"
patch = "tests/faults/crossing_not_held.patch"
fails = "bench:run/test=rst_cfg"

# undoes DR1: closing words lose to flush and attention, flush starts first
# Caught by the window-rules checker, whose assertions sit inside the
# window: in attn_every a flush starts with words of its group still
# queued. The bench's port checks cannot see it. At the close of group 3 the
# queue holds the group's last word, so the urgency rule of DR4 writes the
# queued words ahead of attention before the flush's first read, and no port
# outcome changes.
[[fault]]
name = "stranded_close_words"
patch = "tests/faults/stranded_close_words.patch"
command = "tests/rules/check_window_rules.sh"
says = "window rule DR1: a flush started with a word of its group queued"

# undoes RR4 in the RTL: flat only below 2^-126
[[fault]]
name = "flat_below_normal"
patch = "tests/faults/flat_below_normal.patch"
fails = "bench:run/test=special"

# undoes RR4 in the reference model: flat only below 2^-126
[[fault]]
name = "model_flat_below_normal"
patch = "tests/faults/model_flat_below_normal.patch"
command = "python3 -m pytest -q model/test_kvq_model.py"
says = "FAILED model/test_kvq_model.py::test_flat_limit"

# undoes DR4: urgency only from three queued words
[[fault]]
name = "urgent_only_when_full"
patch = "tests/faults/urgent_only_when_full.patch"
fails = "bench:run/test=attn_every"

# s_axil_bvalid without reset
[[fault]]
name = "bvalid_without_reset"
patch = "tests/faults/bvalid_without_reset.patch"
command = "scripts/xcheck --work build/faults/xcheck"
says = "unknown s_axil_bvalid[0]"

# the free-list comparison off by one (FREE_COUNT <= FREE_LOW), which the
# free_low run catches at the threshold
[[fault]]
name = "free_low_off_by_one"
patch = "tests/faults/free_low_off_by_one.patch"
fails = "bench:run/test=free_low"

# STATUS bit 4 as FREE_COUNT <= FREE_LOW, which free_low catches at the
# threshold and with FREE_LOW at 0
[[fault]]
name = "status_low_or_equal"
patch = "tests/faults/status_low_or_equal.patch"
fails = "bench:run/test=free_low"

# the same fault, named by the STATUS check's own message in the bench's
# Verilator runs
[[fault]]
name = "status_low_or_equal_message"
patch = "tests/faults/status_low_or_equal.patch"
command = "sh tb/run.sh"
says = "STATUS bit 4 reads 1, expected 0"
