# GLOBAL ROUTE OF THE TOP, THEN REPAIR ON THE ROUTER'S PARASITICS
# The top is routed globally as the lane is (flow/route_global.tcl, which writes its guides and
# database), and then repaired on the router's wires before the detailed router sees it, so that
# the ECO stage after detailed routing has only the last few endpoints to mend. At global route
# without this repair the top read -31.5 ps on its own register paths (u_xlane.beat_value,
# u_seq.u_resv.tt_q, u_mem.g_agu[1] element address) and -19.7 ps of hold (runs/top_route.rst).
source flow/route_global.tcl

# In the flow the scan enable is free, and read_constraints.tcl allows its paths the shift rate
# of eight core periods. The limit between the clocks overrides that multicycle for the ring's
# scan enables, so its paths are given the same eight periods here. Neither sign-off mode times
# them: scan_en is held constant in both.
set period [get_property [get_clocks clk] period]
set_max_delay [expr {8 * $period}] -from [get_ports scan_en] -to [get_clocks ring_clk]

estimate_parasitics -global_routing
puts "top global route: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# The margins stand for the difference between the router's estimate and extraction: the lane
# gained 20 to 45 ps of setup from global to detailed route, and its hold moved by a few ps.
# The routed top missed setup by 1.9 ps on one endpoint at a margin of 10 (make signoff at
# 93de91f), so the setup margin went to 20; the routed top of runs/clock_feeds.rst then missed
# by 0.3 ps at SS on one spine path after +19.1 ps here (19.4 ps lost), and at a margin of 25 the
# top of runs/spine_balance.rst read +23.4 ps here and -2.9 ps at sign-off on
# u_mem.g_agu[0].u_agu.element_addr (26.3 ps lost, most of it on its two 48-load fanout nets), so
# the setup margin is 35 in both setup repairs. The hold margin is 8, as in the lane. Port
# buffers into scan data pins and slew as in the lane (flow/route_global.tcl): the routed top had
# 54 pins over the slew limit at SS. At a slew margin of 15% two pins passed here and read 363.6
# and 329.5 ps against 320 at sign-off (runs/spine_balance.rst): place8311/A, whose net came to
# 51.9 fF routed against 28.1 fF on the placement estimate, and _055408_/Y. So the margin is 30%,
# and slew is repaired again after hold repair, whose buffers load nets that the first pass saw.
source flow/eco_rules.tcl
global_route -start_incremental
buffer_scan_data_inputs grt
repair_slew 30
repair_timing -setup -setup_margin 35 -repair_tns 100
repair_timing -hold -hold_margin 8
repair_slew 30
repair_timing -setup -setup_margin 35 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $::env(B)/5_1_grt_incremental.rpt

estimate_parasitics -global_routing
puts "top global route: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(B)/5_1_grt.guide
write_db $::env(DB_OUT)
