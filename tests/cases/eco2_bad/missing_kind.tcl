# Bad input of ECO 2: a gate of a kind that no spare cluster holds
source eco/eco2_logic.tcl
lappend gates eco2_extra NOR3 {A eco2_free_low B read0_old C read4_old} {!(A+B+C)}
