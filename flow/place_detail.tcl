source flow/load.tcl

source flow/port_buffers.tcl

# REPAIR
# Scan enable and test mode fan out to every flop and gate: buffered here, before legalization.
estimate_parasitics -placement
repair_design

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
