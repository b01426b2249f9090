# kvq_window against its copy with mutant 92, every signal but cl_v_drained
read_verilog -sv -lib @ROOT@/tests/mutants/macro_boxes.v
read_verilog -sv @ROOT@/sim/ICGx4_ASAP7_75t_R.sv
read_slang --ignore-assertions --top kvq_window @GOLD@/kvq_pkg.sv @GOLD@/kvq_window.sv @GOLD@/kvq_write_queue.sv @GOLD@/kvq_attn_port.sv @GOLD@/kvq_flush_port.sv @GOLD@/kvq_window_arbiter.sv @GOLD@/kvq_sram_256x256.sv @GOLD@/kvq_clock_gate.sv
hierarchy -top kvq_window
proc
flatten
delete t:$scopeinfo
memory
opt_clean
clk2fflogic
opt_clean
rename kvq_window gold
design -stash gold

read_verilog -sv -lib @ROOT@/tests/mutants/macro_boxes.v
read_verilog -sv @ROOT@/sim/ICGx4_ASAP7_75t_R.sv
read_slang --ignore-assertions --top kvq_window @MUTANT@/kvq_pkg.sv @MUTANT@/kvq_window.sv @MUTANT@/kvq_write_queue.sv @MUTANT@/kvq_attn_port.sv @MUTANT@/kvq_flush_port.sv @MUTANT@/kvq_window_arbiter.sv @MUTANT@/kvq_sram_256x256.sv @MUTANT@/kvq_clock_gate.sv
hierarchy -top kvq_window
proc
flatten
delete t:$scopeinfo
memory
opt_clean
clk2fflogic
opt_clean
rename kvq_window gate
design -stash gate

# The two copies of each macro are merged once their inputs are matched, and
# the merged macro's read data is then left free.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib @ROOT@/tests/mutants/macro_boxes.v
equiv_make -blacklist @ROOT@/tests/mutants/window_equiv.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_struct
cutpoint t:fakeram7_256x256
equiv_simple
equiv_induct
equiv_status -assert
