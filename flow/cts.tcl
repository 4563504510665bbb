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
  # The lane's mean register latency on placement's estimate, for the record: the top balances
  # its spine to the routed lane's figure, which its views write to clock_latency.txt
  # (flow/views.tcl). Written here under that name, it stood in for the routed figure whenever
  # the tree was built again and the routed lane was not (280.0 against 255.7 ps).
  set handle [open $::env(B)/clock_latency_cts.txt w]
  puts $handle [format "%.1f" [mean_register_arrival]]
  close $handle
} else {
  # SPINE LATENCY
  # Lane port budgets count from the lane registers' mean clock arrival, so the spine's registers
  # must be clocked at the tap arrival plus that latency. The tree builder does not balance the
  # gated branches against the free one (each gate's tree is built on its own, below a leaf of
  # the gates' tree): on the routed top of runs/clock_feeds.rst the spine's registers spread from
  # 422.8 to 585.4 ps at SS by group, the gates of u_cp_if at 425 to 458 ps, the free registers
  # at 474 ps on average and those of u_xlane's two gates at 522 and 542 ps, so that flat skew
  # read 162.6 ps and the lanes' outputs missed hold into u_xlane.source_q. Here each group (the
  # registers behind one clock gate, and the free registers) is brought to the target on its own:
  # buffers in front of the whole spine tree until its latest group reaches the target, then
  # buffers in front of each earlier group's gate, or of the free tree's roots, one a round.
  # The lane's mean register latency as its routed views give it (flow/views.tcl)
  set handle [open $::env(LANE_LATENCY)]
  set lane_latency [string trim [read $handle]]
  close $handle
  # The spine's root (the input of clk_spine_buf) and the taps hang from the same trunk, so the
  # target is the root's arrival plus the H-tree's delay from the root to the taps plus the lane
  # latency. That delay is estimated with the RC of the H-tree's own layers, M6 across and M7 up
  # and down (flow/htree_guides.tcl), and the spine's tree, routed on M2 to M5 like the rest of
  # the clock, with the clock wire's M5 RC. With every clock net on M5 the tree stage put the
  # delay from the root to the taps at 120.1 ps at SS against 104.3 ps routed, and with M6 and M7
  # at 114.4 ps; the spine's own tree from its root came to 383.4 ps against 381.2 ps routed
  # (runs/tap_estimate.rst).
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  set tap_arrival [get_property [get_pins u_lane0/clk] arrival_max_rise]
  set tree_delay [expr {$tap_arrival - [get_property [get_pins clk_spine_buf/A] arrival_max_rise]}]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set root_arrival [get_property [get_pins clk_spine_buf/A] arrival_max_rise]
  set target [expr {$root_arrival + $tree_delay + $lane_latency}]
  puts [format "cts: spine root at %.1f ps, H-tree from the root to the taps %.1f ps on M6 and M7\
    (taps at %.1f ps), lane latency %.1f ps, target %.1f ps" $root_arrival $tree_delay \
    $tap_arrival $lane_latency $target]
  set spine_buffer [$block findInst clk_spine_buf]
  # The spine tree's root net: the delay buffers go in front of it, so it stays the root
  set spine_net [[$spine_buffer findITerm Y] getNet]
  set location [$spine_buffer getLocation]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

  # The group of a register's clock net: the nearest clock gate above it, or "free" when only
  # buffers lie between it and the spine's root, or "none" when it is not on the spine's tree.
  proc clock_group {net root_name cache_name} {
    upvar $cache_name cache
    set path {}
    while {1} {
      set name [$net getName]
      if {[dict exists $cache $name]} {
        set key [dict get $cache $name]
        break
      }
      lappend path $name
      if {$name eq $root_name} {
        set key free
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set key none
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set above [clock_group [[$inst findITerm CLK] getNet] $root_name cache]
        set key [expr {$above eq "none" ? "none" : [$inst getName]}]
        break
      }
      set input [$inst findITerm A]
      if {![string match BUF* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        set key none
        break
      }
      set net [$input getNet]
    }
    foreach name $path {
      dict set cache $name $key
    }
    return $key
  }

  # Mean, count, earliest and latest late arrival of each group's registers
  proc spine_groups {root_net} {
    set cache [dict create]
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set key [clock_group [$iterm getNet] [$root_net getName] cache]
      if {$key eq "none"} continue
      dict lappend arrivals $key [get_property $pin arrival_max_rise]
    }
    set groups [dict create]
    dict for {key values} $arrivals {
      dict set groups $key [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $groups
  }

  proc report_spine_groups {groups} {
    foreach item [lsort -real -index {1 0} [dict values [dict map {key info} $groups {list $key $info}]]] {
      lassign $item key info
      lassign $info mean count low high
      puts [format "  %-48s %5d registers, mean %.1f ps (%.1f to %.1f)" $key $count $mean $low $high]
    }
  }

  # One delay buffer between the pins and the net that feeds them all, placed near the first pin
  proc delay_in_front {pins name master offset} {
    set block [ord::get_db_block]
    set feed [[lindex $pins 0] getNet]
    set link [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    set delay [odb::dbInst_create $block $master $name]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    $delay setLocation $x [expr {$y + (($offset % 8) + 1) * 270}]
    $delay setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $link
    }
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $link
  }

  proc latest_mean {groups} {
    set latest -1e9
    dict for {key info} $groups {
      set latest [expr {max($latest, [lindex $info 0])}]
    }
    return $latest
  }

  set groups [spine_groups $spine_net]
  puts [format "cts: spine groups before balancing (target %.1f ps)" $target]
  report_spine_groups $groups

  # Buffers in front of the whole spine tree until its latest group reaches the target
  set added 0
  while {[latest_mean $groups] < $target - 10.0 && $added < 40} {
    set output [$spine_buffer findITerm Y]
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
    set groups [spine_groups $spine_net]
  }

  # The free registers' entry: the loads of the root net whose subtrees hold no clock gate
  proc subtree_has_gate {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [subtree_has_gate $load]} {
        return 1
      }
    }
    return 0
  }
  set free_entries {}
  foreach iterm [$spine_net getITerms] {
    if {[$iterm isInputSignal] && ![subtree_has_gate $iterm]} {
      lappend free_entries $iterm
    }
  }

  # Then one buffer a round in front of each group that is still early
  set group_delays [dict create]
  for {set round 0} {$round < 16} {incr round} {
    set early {}
    dict for {key info} $groups {
      if {[lindex $info 0] < $target - 10.0} {
        lappend early $key
      }
    }
    if {[llength $early] == 0} break
    foreach key $early {
      if {$key eq "free"} {
        if {[llength $free_entries] == 0} continue
        set pins $free_entries
      } else {
        set pins [list [[$block findInst $key] findITerm CLK]]
      }
      set index [tcl::mathop::+ {*}[dict values $group_delays] 0]
      delay_in_front $pins clk_group_delay_buf_$index $delay_master $index
      dict incr group_delays $key
    }
    estimate_parasitics -placement
    set groups [spine_groups $spine_net]
  }
  puts [format "cts: %d delay buffers in front of the spine tree" $added]
  dict for {key count} $group_delays {
    puts "cts: $count delay buffers in front of $key"
  }
  puts [format "cts: spine groups after balancing (target %.1f ps)" $target]
  report_spine_groups $groups
  set spine_arrival [mean_register_arrival]
  puts [format "cts: spine registers at %.1f ps on average" $spine_arrival]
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
