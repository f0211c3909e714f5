source flow/libraries.tcl
read_db build/flow/results/2_3_pdn.odb
read_timing {slow fast}
read_constraints
set_flow_dont_use

# tie cells
# synthesis leaves one tie cell for the whole block; each load gets its own
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# the target density leaves room for the scan flops' growth and for repair
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

global_connect
write_db build/flow/results/3_1_global_place.odb
