# SHIFT-MODE PATHS IN THE TOP'S REPAIRS
# The flow times mode func (flow/read_constraints.tcl). Mode shift (constraints/vpu_top_shift.sdc)
# also checks hold on paths that func leaves out, and these lines add them to the flow's
# constraints so that the repairs after global route and in the ECO stage see them:
# - test_mode is left free, so that the reset synchronizers' bypass (vpu_rst_sync) is timed:
#   rst_n then reaches u_reset's registers and ring_rst_n the ring's registers directly, as in
#   shift. test_mode has no input delay, so no path starts from it.
# - rst_n and ring_rst_n get back the hold checks that func's exceptions remove, with shift's
#   minimum delay of 0 from the mean clock arrival (func's delay is 0 too). Their setup stays
#   under func's limit of one period of their clock, which is tighter than shift's budget.
# - scan_en gets shift's minimum delay against ring_clk, so that its hold into the ring's scan
#   enables is checked on ring_clk's edges; from its clk delay those paths stay under func's hold
#   false path between the clocks. read_constraints.tcl's multicycles on scan_en (8 for setup, 7
#   for hold) put that check on the launch edge, as in shift.
# - The limit between the clocks overrides the setup multicycle for the ring's scan enables, so
#   their setup is given the same eight core periods as a limit.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]
set period [get_property [get_clocks clk] period]
set_max_delay [expr {8 * $period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
