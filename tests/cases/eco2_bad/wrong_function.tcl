# Bad input of ECO 2: the NAND2 asked for a NOR, which the function check must refuse
source eco/eco2_logic.tcl
lset gates end {!(A+B)}
