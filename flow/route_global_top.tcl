# GLOBAL ROUTE OF THE TOP, THEN REPAIR ON THE ROUTER'S PARASITICS
# The top is routed globally as the lane is (flow/route_global.tcl, which writes its guides and
# database), and then repaired on the router's wires before the detailed router sees it, so that
# the ECO stage after detailed routing has only the last few endpoints to mend. At global route
# without this repair the top read -31.5 ps on its own register paths (u_xlane.beat_value,
# u_seq.u_resv.tt_q, u_mem.g_agu[1] element address) and -19.7 ps of hold (runs/top_route.rst).
source flow/route_global.tcl

source flow/shift_paths_top.tcl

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
#
# Slew is repaired with M7's capacitance as extraction gives it on the top's buses. The layer
# table's 0.147 fF/um lies below what the routed top of runs/tap_estimate.rst extracted on its
# 267 signal nets routed over 80% on M7 (0.202 fF/um on average, 0.252 at the 90th percentile,
# 0.276 at most): the load bus into u_lane3 runs there at the minimum pitch with a neighbour on
# each side, and its two INVx2 drivers read 188.8 and 197.3 ps here and 338.4 and 325.7 ps at
# sign-off. The 90th percentile stands for M7 in a last slew repair of its own; timing repair keeps the
# table, so that the H-tree, whose isolated M7 wires extracted 0.113 fF/um, is not made later.
# The lanes' outputs into the spine are repaired for hold with a larger margin (below).
source flow/eco_rules.tcl
set m7_table_cap 1.47030E-01
set m7_resistance 1.25311E-02
proc m7_capacitance {value} {
  set_layer_rc -layer M7 -resistance $::m7_resistance -capacitance $value
  estimate_parasitics -global_routing
}

# LANE OUTPUTS INTO THE SPINE
# The router's wires put the H-tree late: on the top of runs/tap_estimate.rst, at FF, the hold
# path from u_lane1/xs_data[32] into u_xlane.source_q[96] read +9.1 ps here and -3.5 ps at
# sign-off, because u_lane1's tap came 20.9 ps earlier once extracted and the register's clock
# only 9.9 ps earlier (12.6 ps lost in all). Registers that capture a lane's output with less
# than 40 ps of hold slack here get a hold uncertainty 13 ps above the clock's 10 ps for the
# repair, on all their paths, and the clock's figure back after it.
proc lane_output_capture_clocks {limit} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpu_lane"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slack_min] < $limit} {
        lappend pending [$iterm getNet]
      }
    }
  }
  # Forward through combinational cells to the first registers
  set seen [dict create]
  set clocks [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set clocks "[string map {\\ {}} [$inst getName]]/CLK" 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return [get_pins [dict keys $clocks]]
}
set lane_capture [lane_output_capture_clocks 40.0]
puts "top global route: [llength $lane_capture] registers capture lane outputs with under 40 ps of hold slack"
if {[llength $lane_capture] == 0} {
  error "top global route: no register captures a lane output within 40 ps; the selection is broken"
}

# SCAN LINKS INTO A LATER CLOCK BRANCH
# The routed top of runs/hold_margin.rst missed hold at sign-off by 2.0 and 1.0 ps at FF on two
# scan data inputs inside the spine, u_xlane.source_q[190] from u_mem.u_bank_arb.bank_req_be[9]
# and u_xlane.pm_data[22] from u_xlane.stage_command[2][7], after at least +7.1 ps here. Each
# links a free register to one behind a clock gate, whose clock paths part just below the
# spine's root. At FF the first one's capture clock arrived, late-derated, 43.0 ps after its
# launch at sign-off (36.0 ps on this build's tree at the placement estimate), and the
# reconvergence credit covers only the short common part. The loss on these two was not
# measured apart; it is taken to come as on the lanes' outputs above, from the router's wires
# misjudging two clock branches by different amounts. On this build's tree (placement
# estimate) the two read 30.5 and 24.9 ps on the measure below, the path's required time less
# the clock's uncertainty and its launch clock's arrival (the credited skew plus the hold
# time), where 6,757 of the 7,605 scan data inputs under 40 ps of slack read under 20 ps. Scan
# data inputs under 40 ps of hold slack here that read over 20 ps get the lanes' outputs' larger
# hold margin too. These paths shift at an eighth of the core rate and have setup to spare;
# their registers' functional paths get the margin as well, in the same repair.
proc scan_link_capture_clocks {limit skew} {
  set uncertainty 10.0
  set clocks {}
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $limit} continue
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} continue
    set start [get_full_name [get_property $path startpoint]]
    # A chain's first register is driven from its scan-in port
    if {[string first / $start] < 0} continue
    set launch [get_pins [file dirname $start]/CLK]
    if {[llength $launch] != 1} {
      error "top global route: no clock pin for the scan link from $start"
    }
    # PathEnd times are in seconds, pin properties in the SDC's picoseconds
    set required [expr {[$path data_required_time] * 1e12}]
    if {$required - $uncertainty - [get_property $launch arrival_min_rise] > $skew} {
      lappend clocks [get_pins [file dirname [get_full_name $pin]]/CLK]
    }
  }
  return $clocks
}
set scan_capture [scan_link_capture_clocks 40.0 20.0]
puts "top global route: [llength $scan_capture] scan data inputs under 40 ps of hold slack have their capture clock over 20 ps after the launch"
if {[llength $scan_capture] == 0} {
  error "top global route: no scan link within 40 ps crosses to a later branch; the selection is broken"
}
set larger_margin [concat $lane_capture $scan_capture]

# The repairs run in one incremental global route at the layer table's RC; the slew repair at
# M7's extracted capacitance follows in an incremental route of its own. On the tree of 5e51ce6,
# aimed with the H-tree's extracted RC, the setup repair stopped in its first pass on GRT-0228
# (an edge usage of 65534, an underflow) three times, whatever the order of the repairs; on this
# tree the same repairs run to their end (runs/hold_margin.rst).
global_route -start_incremental
buffer_scan_data_inputs grt
repair_slew 30
repair_timing -setup -setup_margin 35 -repair_tns 100
set_clock_uncertainty -hold 23 $larger_margin
repair_timing -hold -hold_margin 8
puts "top global route: hold with the larger margin for lane outputs and scan links"
report_worst_slack -min -digits 1
set_clock_uncertainty -hold 10 $larger_margin
repair_slew 30
repair_timing -setup -setup_margin 35 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $::env(B)/5_1_grt_incremental.rpt

m7_capacitance 0.252
puts "top global route: slew at M7's extracted capacitance"
report_check_types -max_slew -violators
global_route -start_incremental
repair_slew 30
detailed_placement
global_route -end_incremental -congestion_report_file $::env(B)/5_1_grt_incremental_m7.rpt
m7_capacitance $m7_table_cap

estimate_parasitics -global_routing
puts "top global route: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(B)/5_1_grt.guide
write_db $::env(DB_OUT)
