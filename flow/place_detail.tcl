source flow/load.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level (hilomap -singleton), and no
# repair touches a constant net, so each load gets a tie cell of its own beside it. At the top the
# tie-low net ran to 124 lane pins and four flops across the die.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

source flow/port_buffers.tcl

# REPAIR
# Scan enable and test mode fan out to every flop and gate: buffered here, before legalization.
# The SDC holds test_mode at 0, and repair_design passes over constant nets, so the case
# analysis is lifted for this repair alone. The lanes' timing views give their inputs no slew
# limit, so the cells' 320 ps is set on the design, or the top's nets into the lanes (test_mode
# to all four among them) are never repaired.
# A fanout limit keeps each repair buffer's net short: without one, a BUFx10 here drove 116
# loads, and 63 of them read 372.3 ps of slew at SS in sign-off against 320
# (runs/lane_closure.rst), after the repair at global route had seen them within its margin.
estimate_parasitics -placement
set_max_transition 320 [current_design]
set_max_fanout 48 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# LEGALIZATION
detailed_placement

# SETUP REPAIR
# The tree and hold repair take back some 30 ps, so setup is repaired here with that margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -skip_last_gasp -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Every cell's supply pins must reach the grid once the cells sit on rows.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
if {![check_setup -verbose]} {
  error "check_setup: unconstrained endpoints or unclocked registers"
}

write_db $::env(DB_OUT)
