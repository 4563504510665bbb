source flow/load.tcl
read_guides $::env(B)/5_1_grt.guide
if {$::env(LEVEL) eq "vpu_top"} {
  source flow/htree_guides.tcl
}

# DETAILED ROUTE
detailed_route -output_drc $::env(B)/5_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# The routed database is kept before fill, so that a failure there costs no routing.
write_db $::env(B)/5_2_droute.odb

# FILL
# Rows carry the implant of each threshold flavour, so each needs fillers of its own
# (DPL-0050 with the LVT set alone).
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(DB_OUT)
