# ECO ROUTE
# Routes the nets that the ECO stage (flow/eco.tcl) changed: only they carry guides, and every
# other net keeps its wires. The database before this step is kept, so that a stopped route
# costs no repair.
source flow/load.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
if {$::env(LEVEL) eq "vpu_top"} {
  source flow/shift_paths_top.tcl
}

detailed_route -output_drc $::env(B)/5_3_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(B)/5_3_eco_routed.odb

# FILL
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(B)/5_3_eco_out.spef
read_spef -corner slow $::env(B)/5_3_eco_out.spef
read_spef -corner fast $::env(B)/5_3_eco_out.spef
puts "eco: after"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(DB_OUT)
