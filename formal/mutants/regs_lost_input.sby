[options]
mode prove
depth 2
multiclock off

[engines]
smtbmc z3

[script]
read_verilog -sv gold.v mutant.v
read_verilog -formal miter.sv
prep -top miter

[files]
gold.v
mutant.v
miter.sv
