# u_axil of a netlist against top_axil's RTL, registers paired by name
read_verilog -sv gold.sv
rename top_axil gold
read_verilog gate.v
rename top_axil gate
proc
opt_clean
async2sync
dffunmap
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
