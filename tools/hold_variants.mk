# Variants of the ECO stage's hold repair for flow/hold.mk: Tcl run before the
# repair, and the repair's arguments in place of the stage's own
# (scripts/eco_hold_probe.tcl). The stage's own variant changes nothing.

ECO_HOLD_VARIANTS := stage missed zero cells

eco_hold_setup.stage :=
eco_hold_args.stage :=

# pads only the endpoints under the stage's 5 ps margin
eco_hold_setup.missed :=
eco_hold_args.missed := -hold -hold_margin 5 -hold_missed_only

# repairs only the endpoints under 0, as ECO 1 did
eco_hold_setup.zero :=
eco_hold_args.zero := -hold -hold_margin -0.01

# the stage's margin with the clock-tree stage's cell bar, which leaves out the hold buffers
eco_hold_setup.cells := set_dont_use $$::env(DONT_USE)
eco_hold_args.cells := -hold -hold_margin 5
