# ECO ON THE ROUTED LEVEL
# Both levels end with this stage on their routed database: the last port buffers, slew, clock
# sink and timing repairs on extracted wires, and the new and resized cells placed with every
# other cell held. Only the nets whose pins changed lose their wires and get new guides;
# flow/eco_route.tcl then routes them, and the rest keep their wires.
source flow/load.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set block [ord::get_db_block]
set level $::env(LEVEL)

# LANE ABSTRACT
# The lane's abstract follows from its outline and pins alone (flow/lane_abstract.py), so the
# routed lane's must be the very file that the top was linked with. Only its timing views change.
proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
if {$level eq "vpu_top" && [file_text $::env(LANE_LEF)] ne [file_text $::env(BUILT_LEF)]} {
  error "eco: $::env(LANE_LEF) differs from $::env(BUILT_LEF), which the top was built with"
}
if {$level eq "vpu_top"} {
  # As at global route (flow/route_global_top.tcl): the ring's scan enables get the shift rate.
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {8 * $period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# EXTRACTED PARASITICS
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(B)/5_3_eco_in.spef
read_spef -corner slow $::env(B)/5_3_eco_in.spef
read_spef -corner fast $::env(B)/5_3_eco_in.spef

proc report_state {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_state before

# Cells and their pins as routed, to tell afterwards which nets changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# The router follows every change from here on, so that only the nets that change are routed
# again at the end.
global_route -start_incremental

# PORT BUFFERS
# Placement's rule first (flow/port_buffers.tcl), which lets an input meet a flop's data pin.
# Every flop here is a scan flop, whose data pin enters its scan mux, and sign-off counts that
# pin as logic: so an input that reaches one gets a buffer at its pin too.
source flow/port_buffers.tcl
set dbu [$block getDbUnitsPerMicron]
set scan_data {}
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
    -buffer_name eco_port_buffer_[llength $scan_data] -net_name eco_port_net_[llength $scan_data] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend scan_data [$bterm getName]
}
puts "eco: [llength $scan_data] inputs into scan flops' data pins buffered ([lrange $scan_data 0 9])"

# CLOCK SINKS ON BRANCH NETS
# The tree builder can leave a register on a net between two levels of its tree, where the
# wire reaches across the level and the register's clock pin sees the branch's slew (165 ps at
# TT on the lane's u_bankctl.select, against 60). Such a register moves to the nearest leaf net
# below its own branch, through buffers only, so that it stays behind the same clock gates, or,
# with no leaf buffer near, gets a leaf buffer of its own.
# Clock gates stay where the builder put them, with their subtrees.
# A register within this reach of a leaf buffer joins its net; one farther away gets its own.
set ::leaf_reach_um 15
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
    error "eco: no leaf clock net below [$net getName]"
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
    set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
    if {$microns <= $::leaf_reach_um} {
      $iterm disconnect
      $iterm connect $best
      lappend moved "[[$iterm getInst] getName] from [$net getName] to [$best getName],\
        [format %.1f $microns] um from its buffer"
    } else {
      # No leaf within reach: the register gets a leaf buffer of its own, beside it.
      set name clkbuf_leaf_eco_[llength $moved]
      set leaf_master [[lindex $leaves 0 0] getMaster]
      insert_buffer -buffer_cell [$leaf_master getName] -net [$net getName] \
        -load_pins [get_pins "[[$iterm getInst] getName]/CLK"] \
        -location [list [expr {double($sx) / [$block getDbUnitsPerMicron]}] [expr {double($sy) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name $name -net_name clknet_leaf_eco_[llength $moved]
      # The buffer and its net may be renamed on insertion: they are found from the register.
      set new_net [$iterm getNet]
      $new_net setSigType CLOCK
      set buffer [[$new_net getFirstOutput] getInst]
      lappend moved "[[$iterm getInst] getName] from [$net getName] to a new [$leaf_master getName]\
        ([$buffer getName] on [$new_net getName]), the nearest leaf being [format %.1f $microns] um away"
    }
  }
}
puts "eco: [llength $moved] clock sinks moved to leaf nets"
foreach line $moved {
  puts "  $line"
}

# REPAIR
# As at placement, test_mode is freed for repair_design, and the cells' slew limit is set on
# the design (the top's lanes' inputs have none in their timing views). The slew margin covers
# the gap between this extraction and sign-off's.
set_max_transition 320 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Margins cover the difference between this extraction and sign-off's (maximum RC at SS,
# minimum at FF), and at the top flat timing's few picoseconds more at the lane inputs. At the
# first freeze a setup margin of 15 ps left -2.8 ps at sign-off.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 8

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master and place are locked, so that only new and resized ones move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN
# Each net whose pins, cells or cell places changed loses its wires and is routed again from
# new guides; every other net keeps its wires.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(B)/5_3_eco_congestion.rpt

# The detailed router routes every net that has guides, over the wires that are already there
# (1.45 million violations in its first pass on the lane when all nets kept their guides). Only
# the nets routed again keep theirs; the others' wires stand as they are.
set keep [dict create]
foreach net $rerouted {
  dict set keep [$net getName] 1
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "eco: guides cleared on $cleared nets that keep their wires"
write_db $::env(DB_OUT)
