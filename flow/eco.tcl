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
  source flow/shift_paths_top.tcl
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

# PORT BUFFERS AND CLOCK SINKS (flow/eco_rules.tcl)
# Placement's port rule first, then sign-off's for scan flops' data pins; then registers left on
# the tree's branch nets. The tree and global route stages apply the same rules, so here they
# mend only what the detailed route's repairs left.
source flow/port_buffers.tcl
source flow/eco_rules.tcl
set scan_data [buffer_scan_data_inputs eco]
set moved [move_branch_sinks eco]

# REPAIR
repair_slew 10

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
