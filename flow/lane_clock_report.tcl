# DATABASE AND CORNER
read_db $::env(CLOCK_DB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source scripts/read_corner.tcl
set_cmd_units -time ps

# PARASITICS
# The SDC picks the register nearest the mean as its ports' reference, so wires come first. They
# are read again after the SDC, whose output loads a session times wrongly until then. Without a
# SPEF the wires are estimated as the flow does, with clock nets on M5, or taken from the global
# route stored in the database when GLOBAL_ROUTE is 1.
proc read_wires {} {
  global parasitics
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
  } elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) eq "1"} {
    # The router's wires as the global route stage stored them. read_guides would put the guides
    # in their place, which the estimate cannot use (GRT-0008).
    if {![grt::have_routes]} {
      error "lane_clock: $::env(CLOCK_DB) holds no global route"
    }
    estimate_parasitics -global_routing
    set parasitics "global route stored in $::env(CLOCK_DB)"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_wires
set ::clock_tree_built 1
read_sdc constraints/vpu_lane_func.sdc
read_wires
puts "lane_clock: $::env(CLOCK_DB), corner $corner, $parasitics"

# REGISTERS
# An arrival is taken midway between the early and the late latency, as the port budgets take it.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  dict set registers [get_full_name $cell] $pin
}
set arrivals [lmap pin [dict values $registers] {arrival $pin}]
set late [lmap pin [dict values $registers] {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# PORT REGISTERS
# Registers whose data pins the inputs reach, and registers that start a path to an output,
# through arcs that the mode leaves enabled (the test ports are held by case analysis).
set ports {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} { dict set ports $name input }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} { dict set ports $name output }
}
set offsets {}
foreach kind {input output} {
  set values {}
  dict for {name side} $ports {
    if {$side eq $kind} { lappend values [expr {[arrival [dict get $registers $name]] - $mean}] }
  }
  puts [format "lane_clock: %s port registers %d, %+.1f to %+.1f from the mean" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  lappend offsets {*}$values
}
set band [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
set worst [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]

# HOLD BUFFERS
# repair_timing -hold names its buffers hold<N>. A buffer counts as an input's when the chain of
# hold and port buffers in front of it starts at an input pin.
proc fed_from_input {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(hold|port_buffer_)\d+$} [$driver getName]]} { return 0 }
    set inst $driver
  }
}

set dbu [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set hold_edge 0
set hold_input 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[lindex [$inst getLocation] 0] < 8 * $dbu} { incr hold_edge }
  incr hold_input [fed_from_input $inst]
}

# FIGURES
puts [format "lane_clock: registers %d, mean %.1f, arrivals %.1f to %.1f (spread %.1f)" [llength $arrivals] $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts [format "lane_clock: port registers %d, band %.1f, worst %.1f from the mean" [dict size $ports] $band $worst]
puts [format "lane_clock: insertion (late) %.1f" [tcl::mathfunc::max {*}$late]]
puts [format "lane_clock: hold buffers %d, %.1f um2, %d fed from an input pin, %d within 8 um of the spine edge (x = 0)" \
  $hold_count $hold_area $hold_input $hold_edge]
puts [format "lane_clock: setup WNS %.1f, TNS %.1f, hold WNS %.1f" [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min]]
report_checks -path_delay min -from [all_inputs -no_clocks] -format end -group_path_count 3
