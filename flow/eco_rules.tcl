# RULES THAT SIGN-OFF HOLDS AND THE TREE BUILDER OR PLACEMENT CAN LEAVE BROKEN
# Sourced by the tree stage (flow/cts.tcl: clock sinks on branch nets), the global route stage
# (flow/route_global.tcl, flow/route_global_top.tcl: inputs into scan flops' data pins) and the
# ECO stage (flow/eco.tcl: both, on the routed database). Applied before the detailed route, they
# need no ECO route: the lane's first rebuild left both for its ECO stage, whose route step did
# not converge (runs/lane_eco.rst).

# PORT BUFFERS INTO SCAN DATA PINS
# Placement's rule (flow/port_buffers.tcl) lets an input meet a flop's data pin. Every flop here
# is a scan flop, whose data pin enters its scan mux, and sign-off counts that pin as logic: so
# an input that still reaches one, with no hold buffer between, gets a buffer at its pin.
# Returns the names of the inputs buffered.
proc buffer_scan_data_inputs {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer legalizes its cell with the detailed placer, which crashes (pointOffMacro,
  # SIGFPE) unless the placer has been set up in the session: a detailed_placement of the
  # legal placement moves nothing and sets it up.
  detailed_placement
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set reaches 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        set reaches 1
      }
    }
    if {!$reaches} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -buffer_name ${prefix}_port_buffer_[llength $buffered] -net_name ${prefix}_port_net_[llength $buffered] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend buffered [$bterm getName]
  }
  puts "$prefix: [llength $buffered] inputs into scan flops' data pins buffered ([lrange $buffered 0 9])"
  return $buffered
}

# CLOCK SINKS ON BRANCH NETS
# The tree builder can leave a register on a net between two levels of its tree, where the
# wire reaches across the level and the register's clock pin sees the branch's slew (165 ps at
# TT on the lane's u_bankctl.select, against 60, runs/lane_eco.rst). Such a register moves to the
# nearest leaf net below its own branch, through buffers only, so that it stays behind the same
# clock gates, or, with no leaf buffer within reach, gets a leaf buffer of its own.
# Clock gates stay where the builder put them, with their subtrees.
proc leaf_nets_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves [list $inst $out]
      } else {
        lappend queue $out
      }
    }
  }
  return $leaves
}

# A register within reach_um of a leaf buffer joins its net; one farther away gets its own.
# Returns one line for each register moved.
proc move_branch_sinks {prefix {reach_um 15}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$buffers == 0 || [llength $sinks] == 0} continue
    set leaves [leaf_nets_below $net]
    if {[llength $leaves] == 0} {
      error "$prefix: no leaf clock net below [$net getName]"
    }
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sx sy
      set best ""
      foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] dx dy
        set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $leaf 1]
          set best_distance $distance
        }
      }
      set microns [expr {double($best_distance) / $dbu}]
      if {$microns <= $reach_um} {
        $iterm disconnect
        $iterm connect $best
        lappend moved "[[$iterm getInst] getName] from [$net getName] to [$best getName],\
          [format %.1f $microns] um from its buffer"
      } else {
        set index [llength $moved]
        set leaf_master [[lindex $leaves 0 0] getMaster]
        insert_buffer -buffer_cell [$leaf_master getName] -net [$net getName] \
          -load_pins [get_pins "[[$iterm getInst] getName]/CLK"] \
          -location [list [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] \
          -buffer_name clkbuf_leaf_${prefix}_$index -net_name clknet_leaf_${prefix}_$index
        # The buffer and its net may be renamed on insertion: they are found from the register.
        set new_net [$iterm getNet]
        $new_net setSigType CLOCK
        set buffer [[$new_net getFirstOutput] getInst]
        lappend moved "[[$iterm getInst] getName] from [$net getName] to a new [$leaf_master getName]\
          ([$buffer getName] on [$new_net getName]), the nearest leaf being [format %.1f $microns] um away"
      }
    }
  }
  puts "$prefix: [llength $moved] clock sinks moved to leaf nets"
  foreach line $moved {
    puts "  $line"
  }
  return $moved
}

# SLEW AND CAPACITANCE
# As at placement, test_mode is freed for repair_design, and the cells' slew limit is set on the
# design (the top's lanes' inputs have none in their timing views). The margin covers the gap
# between the parasitics at hand and sign-off's extraction.
proc repair_slew {margin} {
  set_max_transition 320 [current_design]
  # The fanout limit of placement's repair (flow/place_detail.tcl)
  set_max_fanout 48 [current_design]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports test_mode]
}

# WIDE LEAF NETS
# A clock net that drives registers only can still span far: one at the top, a BUFx12 of the
# tree of u_dma_if.u_queue.head_clk, drove 8 registers directly and its farthest clock pin read
# 65.3 ps of slew at TT against 60 (runs/lane_closure.rst). Registers more than reach_um from the
# net's driver are grouped by place, within cluster_um of each other, and each group gets a leaf
# buffer of the driver's kind at its centre, fed from the driver's own input net, so that its
# registers keep their level in the tree: fed from the driver's output, one such group of
# u_dma_if.u_queue.head_clk came 60 ps after the rest of its gate's registers at SS (585.4 against
# 521.6 to 525.8 ps on the routed top of runs/clock_feeds.rst). Returns one line for each buffer
# added.
proc split_wide_leaf_nets {prefix {reach_um 40} {cluster_um 25}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set cluster [expr {$cluster_um * $dbu}]
  set added {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    if {[$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        set only_registers 0
        break
      }
      lassign [$iterm getAvgXY] found sx sy
      if {abs($sx - $dx) + abs($sy - $dy) > $reach} {
        lappend far [list $sx $sy $iterm]
      }
    }
    if {!$only_registers || [llength $far] == 0} continue
    # Greedy groups in order of x: a register joins the first group whose seed is within reach
    set groups {}
    foreach item [lsort -integer -index 0 $far] {
      lassign $item sx sy iterm
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g 0] gx gy
        if {abs($sx - $gx) + abs($sy - $gy) <= $cluster} {
          lset groups $g end+1 $iterm
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $sx $sy] $iterm]
      }
    }
    # The buffers are made in the database, since a pattern for get_pins would read the brackets
    # of a bit's name as a set; cts.tcl legalizes them with its detailed placement.
    set master [[$driver getInst] getMaster]
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL"} {
      set feed $net
    }
    foreach group $groups {
      set iterms [lrange $group 1 end]
      set cx 0.0
      set cy 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found sx sy
        set cx [expr {$cx + $sx}]
        set cy [expr {$cy + $sy}]
      }
      set count [llength $iterms]
      set index [llength $added]
      set buffer [odb::dbInst_create $block $master clkbuf_leaf_${prefix}_wide_$index]
      set output [odb::dbNet_create $block clknet_leaf_${prefix}_wide_$index]
      $output setSigType CLOCK
      $buffer setLocation [expr {int($cx / $count)}] [expr {int($cy / $count)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      lappend added "[$net getName]: $count registers more than $reach_um um from its driver on\
        [$buffer getName], fed from [$feed getName]"
    }
  }
  puts "$prefix: [llength $added] leaf buffers added on wide leaf nets"
  foreach line $added {
    puts "  $line"
  }
  return $added
}

# FAR LOADS ADDED TO THE TREE
# The buffers that the flow hangs on the builder's tree after it is built (the SRAMs' clock
# buffers, and the leaf buffers of move_branch_sinks and split_wide_leaf_nets) join a net of the
# tree wherever their loads lie. In the lane two SRAM buffers and the leaf buffer of
# u_bankctl.select joined clknet_3_3__leaf_clk_regs 46 and 84 um east of its driver, and with
# them the routed net grew to 234 um and 20 loads: its own leaves came 69 to 107 ps after the
# driver at SS, the registers' spread grew to 118.2 ps and u_bankctl.select sat 73.5 ps after the
# mean (routed lane of runs/clock_feeds.rst). Here each such buffer farther than reach_um from
# its net's driver moves, with those near it, to a feed buffer of the driver's kind beside the
# driver, on the driver's own input net: it keeps its level in the tree, and the long wire goes
# to a net of its own. Returns one line for each feed buffer.
proc feed_far_clock_loads {prefix {reach_um 40} {cluster_um 30}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set cluster [expr {$cluster_um * $dbu}]
  set added {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    if {[$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match clkbuf_* [$driver_inst getName]]} continue
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {![string match clk_macro_buf_* $name] && ![string match clkbuf_leaf_cts_* $name]} continue
      lassign [$iterm getAvgXY] found sx sy
      if {abs($sx - $dx) + abs($sy - $dy) > $reach} {
        lappend far [list $sx $sy $iterm]
      }
    }
    if {[llength $far] == 0} continue
    set groups {}
    foreach item [lsort -integer -index 0 $far] {
      lassign $item sx sy iterm
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g 0] gx gy
        if {abs($sx - $gx) + abs($sy - $gy) <= $cluster} {
          lset groups $g end+1 $iterm
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $sx $sy] $iterm]
      }
    }
    set master [$driver_inst getMaster]
    lassign [$driver_inst getLocation] lx ly
    foreach group $groups {
      set iterms [lrange $group 1 end]
      set index [llength $added]
      set buffer [odb::dbInst_create $block $master clkbuf_feed_${prefix}_$index]
      set output [odb::dbNet_create $block clknet_feed_${prefix}_$index]
      $output setSigType CLOCK
      $buffer setLocation $lx $ly
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $output
      set names {}
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
        lappend names [[$iterm getInst] getName]
      }
      lappend added "[$net getName]: [join $names {, }] fed by [$buffer getName] from [$parent getName]"
    }
  }
  puts "$prefix: [llength $added] feed buffers for far loads added to the tree"
  foreach line $added {
    puts "  $line"
  }
  return $added
}
