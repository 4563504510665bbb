source flow/load.tcl
read_guides $::env(B)/5_1_grt.guide
if {$::env(LEVEL) eq "vpu_top"} {
  source flow/htree_guides.tcl
}

# DETAILED ROUTE
detailed_route -output_drc $::env(B)/5_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# FILL
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $::env(DB_OUT)
