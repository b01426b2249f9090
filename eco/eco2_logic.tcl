# ECO 2's logic on spare gates, sourced by eco/eco2.tcl

# Each gate: its output net, cell kind, inputs (pin and tap or new net) and the
# function of the used pins. The flops give inverted outputs only, so the
# selects come as sel1_n and sel10_n, and the ORs into the read data are built
# as OAI22 and NAND2 on the inverted old values:
#   free_low = FREE_COUNT < FREE_LOW = !(X | Z)
#   read4    = old4 | (sel1 & free_low) = !(!old4 & (!free_low | sel1_n))
#   read0    = old0 | sel10 = !(!old0 & sel10_n)
# The OAI22's A2 stays on its tie, low, which leaves A1 alone in its OR.
set gates {
  eco2_free_low     AOI22 {A1 upper_x1 A2 upper_x2 B1 upper_z1 B2 upper_z2} {!(A1*A2+B1*B2)}
  eco2_free_low_n   INV   {A eco2_free_low}                                 {!A}
  eco2_read4_n      INV   {A read4_old}                                     {!A}
  eco2_read4        OAI22 {A1 eco2_read4_n B1 eco2_free_low_n B2 status_select_n} {!(A1*(B1+B2))}
  eco2_read0_n      INV   {A read0_old}                                     {!A}
  eco2_read0        NAND2 {A eco2_read0_n B id_select_n}                    {!(A*B)}
}
set loads [list $read4 D eco2_read4 $read0 D eco2_read0]
