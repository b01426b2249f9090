# kvq_flush against a copy whose cl_v_drained is free while cl_valid is low
read_verilog -sv @ROOT@/sim/ICGx4_ASAP7_75t_R.sv
read_slang --ignore-assertions --top kvq_flush @GOLD@/kvq_pkg.sv @GOLD@/kvq_flush.sv @GOLD@/kvq_lane.sv @GOLD@/kvq_sub_align.sv @GOLD@/kvq_sub_round.sv @GOLD@/kvq_clock_gate.sv @GOLD@/kvq_gated_register.sv
hierarchy -top kvq_flush
proc
flatten
delete t:$scopeinfo
memory
opt_clean
clk2fflogic
opt_clean
rename kvq_flush gold
cd gold
rename cl_v_drained cl_v_drained_port
add -input cl_v_drained_free 1
cd ..
design -stash gold

read_verilog -sv @ROOT@/sim/ICGx4_ASAP7_75t_R.sv
read_slang --ignore-assertions --top kvq_flush @MASKED@/kvq_pkg.sv @MASKED@/kvq_flush.sv @MASKED@/kvq_lane.sv @MASKED@/kvq_sub_align.sv @MASKED@/kvq_sub_round.sv @MASKED@/kvq_clock_gate.sv @MASKED@/kvq_gated_register.sv
hierarchy -top kvq_flush
proc
flatten
delete t:$scopeinfo
memory
opt_clean
clk2fflogic
opt_clean
rename kvq_flush gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
