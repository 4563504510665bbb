source flow/load.tcl
# The lane's clock nets are routed on M4 and M5, the layers that the tree was built against
# (set_wire_rc -clock -layer M5). On M2 to M5 85% of the routed clock wire lay on M2 and M3, and
# the registers' spread grew from the estimate's 71 ps to 109 ps at SS after routing
# (runs/lane_closure.rst). At global route on the same tree: spread 75.4 to 63.4 ps, insertion
# 285.3 to 265.7 ps, port band 58.9 to 60.1 ps, no overflow either way (runs/lane_clock_layers.rst).
if {$::env(LEVEL) eq "vpu_lane"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
}
set ::clock_tree_built 1
source flow/read_constraints.tcl

# The lane must route globally without overflow at an adjustment of 0.30 before it goes to
# the detailed router. At its first floorplan it overflowed even at 0.25 and passed only at
# 0.15, which the detailed router then paid for (runs/lane_congestion.rst).
if {$::env(LEVEL) eq "vpu_lane"} {
  set top_layer M5
  set adjustment 0.30
} else {
  set top_layer M7
  set adjustment 0.25
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-$top_layer $adjustment
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(B)/5_1_grt_congestion.rpt -verbose

# REPAIR ON THE ROUTER'S PARASITICS
# In the lane the bank read data cross from the macros at the east edge to the spine edge. The
# router's wires there cost the macro select's outputs 124 ps against the placement estimate
# (-102.0 ps at global route, +22.6 ps after the tree), so the lane repairs setup and hold here
# and routes the cells that moved again. The top is repaired by flow/route_global_top.tcl.
# Before the repair, the rules that sign-off holds and the ECO stage used to mend after the
# detailed route (flow/eco_rules.tcl): inputs into scan flops' data pins get a port buffer, and
# slew is repaired with a margin (the first rebuilt lane ended with 53 pins over the limit at SS
# and 39 such inputs, runs/lane_eco.rst). The hold margin went from 5 to 8 ps, since 5 left
# -0.3 ps at FF at sign-off. The router follows every change from the incremental start on.
estimate_parasitics -global_routing
if {$::env(LEVEL) eq "vpu_lane"} {
  source flow/eco_rules.tcl
  global_route -start_incremental
  buffer_scan_data_inputs grt
  repair_slew 15
  # Setup fell 17 ps from global to detailed route in the first rebuild (+18.9 to +1.8 ps at
  # sign-off, runs/lane_rebuild.rst), and the hold buffers take some of what the setup repair
  # gives (+11.0 to +0.5 ps in the first try at these margins): so setup is repaired with a
  # margin of 25 ps, then hold, then setup again.
  repair_timing -setup -setup_margin 25 -repair_tns 100
  repair_timing -hold -hold_margin 8
  repair_timing -setup -setup_margin 20 -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(B)/5_1_grt_incremental.rpt
  report_check_types -max_slew -max_capacitance -violators
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(B)/5_1_grt.guide
write_db $::env(DB_OUT)
