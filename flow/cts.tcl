source flow/load.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops.
# Their clock pins leave the clock net here and join, afterwards, the ungated register tree next
# to the nearest flop.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_32x46}} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# TREE
# At the top the H-tree to the lane taps is already built: the tree builder makes only the
# spine's trees, below the spine branch, the clock gates and ring_clk.
set cts_args [list -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load]
if {$::env(LEVEL) eq "vpu_top"} {
  set handle [open $::env(B)/htree_nets.txt]
  set_dont_touch [get_nets [split [string trim [read $handle]] "\n"]]
  close $handle
  set spine_nets [list clk_spine [[[$block findBTerm ring_clk] getNet] getName]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend spine_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  detailed_placement
  # The tree builder splits the names at spaces itself, so braces from a Tcl list would stay on
  # the names of escaped nets
  lappend cts_args -clk_nets [join $spine_nets " "]
}
if {$::env(LEVEL) eq "vpu_top"} {
  # One leaf pin of the top's spine tree read 60.4 ps of slew at TT against 60 (make signoff at
  # 93de91f): leaf clusters of at most 40 um, below the builder's default, shorten the longest
  # leaf wires.
  lappend cts_args -sink_clustering_max_diameter 40
}
repair_clock_inverters
clock_tree_synthesis {*}$cts_args

# Registers left on branch nets get a leaf net (flow/eco_rules.tcl), before hold repair sees them
source flow/eco_rules.tcl
move_branch_sinks cts
if {$::env(LEVEL) eq "vpu_top"} {
  split_wide_leaf_nets cts
}

# Leaf nets of the ungated tree: reached from the clock port through clock buffers only
set ungated {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match {BUF*} [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDF* [$master getName]]} {
      dict set ungated [$net getName] 1
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $ungated [[[$inst findITerm CLK] getNet] getName]]} {
    lappend flops $inst
  }
}
set buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }

  # A buffer of its own, fed one level above the flop's leaf net, drives the 25 fF clock pin
  # at about the flops' latency without slowing their leaf buffers
  set net [[$best findITerm CLK] getNet]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      set net [[[$load getInst] findITerm A] getNet]
    }
  }
  set inst [odb::dbInst_create $block $buffer clk_macro_buf_$index]
  set output [odb::dbNet_create $block clk_macro_$index]
  $inst setLocation [expr {$x - 3000}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  $iterm connect $output
  incr index
}
puts "cts: [llength $macro_clocks] macro clock pins on buffers of their own from the register tree"
# Those buffers and the leaf buffers added above, where far from their net's driver, get a feed
# of their own (flow/eco_rules.tcl)
feed_far_clock_loads cts
global_connect

# CONSTRAINTS WITH THE BUILT TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# MEAN REGISTER LATENCY
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {$::env(LEVEL) eq "vpu_lane"} {
  # The top balances its spine to this figure
  set handle [open $::env(B)/clock_latency.txt w]
  puts $handle [format "%.1f" [mean_register_arrival]]
  close $handle
} else {
  # SPINE LATENCY
  # Lane port budgets count from the lane registers' mean clock arrival, so the spine's registers
  # must be clocked at the tap arrival plus that latency. Buffers are added in front of the
  # spine's tree, one at a time, until its mean arrival reaches the target.
  # The lane's mean register latency as its globally routed views give it (flow/views.tcl)
  set handle [open $::env(LANE_LATENCY)]
  set lane_latency [string trim [read $handle]]
  close $handle
  set tap_arrival [get_property [get_pins u_lane0/clk] arrival_max_rise]
  set target [expr {$tap_arrival + $lane_latency}]
  set spine_buffer [$block findInst clk_spine_buf]
  set location [$spine_buffer getLocation]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set spine_arrival [mean_register_arrival]
  set added 0
  while {$spine_arrival < $target - 10.0 && $added < 40} {
    set output [$spine_buffer findITerm Y]
    set spine_net [$output getNet]
    set link [odb::dbNet_create $block clk_spine_delay_$added]
    $link setSigType CLOCK
    $output disconnect
    $output connect $link
    set delay [odb::dbInst_create $block $delay_master clk_spine_delay_buf_$added]
    $delay setLocation [lindex $location 0] [expr {[lindex $location 1] + (($added % 8) + 3) * 270}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $link
    [$delay findITerm Y] connect $spine_net
    set spine_buffer $delay
    incr added
    estimate_parasitics -placement
    set spine_arrival [mean_register_arrival]
  }
  puts [format "cts: tap arrival %.1f ps, lane latency %.1f ps, spine registers at %.1f ps after %d delay buffers" \
    $tap_arrival $lane_latency $spine_arrival $added]
}

# REPAIR
repair_clock_nets
estimate_parasitics -placement
# Only hold is repaired here. On the lane, setup repair of 520 endpoints at -268 ps (paths some
# 40 gates deep) ran for 40 minutes without finishing a pass, bounded or not.
# The delay cells (HB*xp67) give two to three times a BUFx2's delay in the same kind of cell, so
# the lane's port and macro inputs take fewer hold cells. The general *xp* exclusion bars them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(DB_OUT)
