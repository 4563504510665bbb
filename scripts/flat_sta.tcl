proc fail {message} {
  puts "flat_sta: ERROR $message"
  exit 2
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name names no file"
  }
  if {![file exists $::env($name)]} {
    fail "$name: $::env($name) not found"
  }
  return $::env($name)
}

# INPUTS
# One corner a session, because with several loaded a generated clock mixes their latencies.
if {![info exists ::env(CORNER)]} {
  fail "CORNER is not set (slow or fast)"
}
set corner $::env(CORNER)
set top_netlist [input_file TOP_NETLIST]
set lane_netlist [input_file LANE_NETLIST]
set top_spef [input_file TOP_SPEF]
set lane_spef [input_file LANE_SPEF]
set sdc [input_file SDC]

# LIBRARIES AND NETLISTS
source [file join [file dirname [info script]] read_corner.tcl]
read_verilog $lane_netlist
read_verilog $top_netlist
link_design vpu_top
set_cmd_units -time ps

set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == vpu_lane" *] {get_full_name $cell}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fail "vpu_top holds lanes {$lanes}, expected u_lane0 to u_lane3"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The SRAM views are typical only, so their delays carry 10% at every corner.
set macro_lib_cells [get_lib_cells -quiet [lmap macro $macro_cells {string cat */ $macro}]]
if {[llength $macro_lib_cells] != [llength $macro_cells]} {
  fail "SRAM Liberty cells missing: $macro_cells"
}
set_timing_derate -early 0.90 -cell_delay $macro_lib_cells
set_timing_derate -late 1.10 -cell_delay $macro_lib_cells

# PARASITICS
# The top goes first: a top-level read replaces the network of every net it names, while a lane's
# read adds its side of a boundary net to the network found there.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
  fail "could not read the parasitic annotation report"
}

# A driver whose net reaches no load has no wire in the SPEF and nothing to time: unread inputs
# and the register banks' unused read bits. Every other unannotated driver fails.
set unloaded 0
set listing [regexp -inline -all -line {^ (\S+)$} [lindex [regexp -inline {Found \d+ unannotated drivers.\n(( \S+\n)*)} $annotation] 1]]
foreach {- name} $listing {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
  }
  if {[llength $loads] == 0} {
    incr unloaded
  }
}
if {[llength $listing] / 2 != $unannotated} {
  fail "read [expr {[llength $listing] / 2}] of $unannotated unannotated drivers"
}
puts "flat_sta: $unloaded unannotated drivers reach no load"
if {$unannotated - $unloaded > 0 || $partial > 0} {
  fail "[expr {$unannotated - $unloaded}] loaded drivers without parasitics and $partial partly annotated"
}

# CHECKS
with_output_to_variable setup_check { check_setup -verbose }
puts $setup_check
puts "flat_sta: vpu_top with four lanes, corner $corner, slack in ps"

set missed {}

proc worst {label delay args} {
  global missed
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    puts "FIGURE ${label} none"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    fail "$label: slack '$slack' is not a number"
  }
  puts [format "FIGURE %s %.1f (%s to %s)" $label $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    lappend missed $label
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} {*}$args
  }
}

# WHOLE DESIGN
worst setup_slack_$corner max
worst hold_slack_$corner min
report_tns -digits 1

# SPINE AND LANE CROSSINGS
# Spine registers are those outside the lanes, and lane pins are crossed in the given direction.
set spine_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_lane* [get_full_name $pin]]} {
    lappend spine_clock_pins $pin
  }
}
if {[llength $spine_clock_pins] == 0} {
  fail "no spine register found"
}
set lane_inputs [get_pins -quiet -filter "direction == input" [lmap lane $lanes {string cat $lane /*}]]
set lane_outputs [get_pins -quiet -filter "direction == output" [lmap lane $lanes {string cat $lane /*}]]
if {[llength $lane_inputs] == 0 || [llength $lane_outputs] == 0} {
  fail "no lane pins found"
}
worst hold_spine_to_lane_$corner min -from $spine_clock_pins -through $lane_inputs
worst hold_lane_to_lane_$corner min -through $lane_outputs -through $lane_inputs

# LOAD PATH
# Bank request into the lane, read data out of the macros into the spine input register, and load
# data from the crossbar into the lane.
foreach {hop pattern} {bank_request bank_req_* bank_rdata bank_rdata* load_data ld_data*} {
  foreach lane $lanes {
    set pins [get_pins -quiet $lane/$pattern]
    if {[llength $pins] == 0} {
      fail "$lane has no pins $pattern"
    }
    worst setup_${hop}_${lane}_$corner max -through $pins
    worst hold_${hop}_${lane}_$corner min -through $pins
  }
}

if {[llength $missed] > 0} {
  puts "flat_sta: FAIL negative slack: $missed"
  exit 1
}
puts "flat_sta: PASS"
