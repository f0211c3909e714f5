source flow/libraries.tcl
set corner $::env(VIEW_CORNER)
set views build/flow/views

read_db build/flow/results/6_final.odb
read_timing $corner
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1

# constraints for the models
# this copy of the functional SDC has no set_driving_cell, because the model would otherwise count the
# clock port's driver into every arc and show the parent more hold margin than flat timing does
read_sdc $views/model_sdc/func.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/lonavala_tsi_$corner.spef

report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# timing model
write_timing_model -library_name lonavala_tsi_$corner -cell_name lonavala_tsi $views/lonavala_tsi_$corner.lib

# abstract and netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lonavala_tsi.lef
  write_verilog $views/lonavala_tsi.v
}
