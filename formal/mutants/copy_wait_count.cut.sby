[tasks]
base
step
live

[options]
base: mode bmc
base: depth 2
step: mode prove
live: mode cover
live: depth 1
step: aigsmt z3

[engines]
base: smtbmc z3
step: abc pdr
live: smtbmc z3

[script]
base: read_verilog -sv gold.v mutant.v
base: read_verilog -formal miter.sv
step: read_verilog -sv gold_cut.v mutant_cut.v
step: read_verilog -formal miter_cut.sv
live: read_verilog -sv gold_cut.v mutant_cut.v
live: read_verilog -formal miter_cut.sv
prep -top miter
live: chformal -assert -remove

[files]
gold.v
mutant.v
miter.sv
gold_cut.v
mutant_cut.v
miter_cut.sv
