[options]
mode prove
depth 4
multiclock on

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
