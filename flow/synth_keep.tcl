# register copies
# opt_clean names a net after the alias with the most attributes, so an attribute on the output wire
# of every register that the RTL marks with keep gives its flops the register's name, and
# check_clones can count the copies. A keep on these wires would also make abc build the Q polarity
# of every such flop, an inverter without a load wherever the readers take QN (300 cells in the netlist of r16).
select -set kept {t:$dff} a:keep %i
setattr -set register_name 1 @kept {%co:+[Q]} {w:*} %i
select -clear

# register arrays
# slang reads every unpacked array as a memory, and the memory passes inside synth join the words
# of an array that is only read and written whole into one wide word, so its flops lose the word
# index (tile_value[0][148] for tile_value[2][48]). Mapping the arrays to flops here keeps one
# named wire per word.
memory_collect
memory_map
opt_clean
