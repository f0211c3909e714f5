# the output wires of the registers that the RTL marks with keep are kept too, so that every copy
# still has its own name in the netlist and check_clones can count them
select -set kept {t:$dff} a:keep %i
setattr -set keep 1 @kept {%co:+[Q]} {w:*} %i
select -clear
