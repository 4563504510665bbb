# H-TREE DELAY: THE TREE STAGE'S ESTIMATE AGAINST THE ROUTE
# Prints, at SS, the clock arrival at every pin of the H-tree's nets (flow/htree.py), at the spine's
# root (the input of clk_spine_buf) and the mean over the spine's registers, with the parasitics
# the tree stage uses (placement estimate, clock wire on M5, then on M6 and M7) or, with SPEF set,
# with the routed parasitics. `make LEVEL=vpu_top htree-estimate` runs it on the tree stage's and
# on the finished database (runs/tap_estimate.rst). Any missing net, pin or register stops it.
source flow/load.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

set handle [open $::env(HTREE_NETS)]
set tree_nets [split [string trim [read $handle]] "\n"]
close $handle

proc spine_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "htree_estimate: no spine registers on clk"
  }
  return [expr {$total / $count}]
}

proc report_tree {label tree_nets} {
  report_worst_slack -max -digits 1
  foreach name $tree_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "htree_estimate: no net $name"
    }
    foreach pin [get_pins -of_objects $net] {
      puts [format "htree_estimate: %-10s %-14s %-22s arrival %6.1f ps, slew %5.1f ps" $label $name \
        [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  set root [get_property [get_pins clk_spine_buf/A] arrival_max_rise]
  set taps {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    lappend taps [get_property [get_pins $lane/clk] arrival_max_rise]
  }
  # From the root to u_lane0's tap, as the tree stage measures it (flow/cts.tcl)
  set tap [lindex $taps 0]
  set spine [spine_mean]
  puts [format "htree_estimate: %-10s root %.1f ps, taps %.1f to %.1f ps, root to u_lane0's tap %.1f ps,\
    spine registers %.1f ps (mean), spine tree from the root %.1f ps" $label $root \
    [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] [expr {$tap - $root}] $spine \
    [expr {$spine - $root}]]
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  report_tree routed $tree_nets
} else {
  foreach name $tree_nets {
    set net [[ord::get_db_block] findNet $name]
    puts "htree_estimate: $name is a [$net getSigType] net"
    # HTREE_AS_CLOCK=1 types them as clock nets first, as flow/htree.py does since
    # runs/tap_estimate.rst, to read a database built before that
    if {[info exists ::env(HTREE_AS_CLOCK)] && $::env(HTREE_AS_CLOCK) eq "1"} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  report_tree M5 $tree_nets
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  report_tree M6/M7 $tree_nets
  # The RC per um that the routed H-tree extracted, which the tree stage uses (flow/cts.tcl)
  set_wire_rc -clock -resistance 0.0133 -capacitance 0.113
  estimate_parasitics -placement
  report_tree extracted $tree_nets
}
