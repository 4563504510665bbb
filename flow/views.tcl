read_db $::env(DB_IN)

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYP_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
# write_timing_model would count a port's driver into every arc, so the views are written
# without any. The model's arcs are tables over the input slew, which the top then supplies.
proc set_driving_cell {args} {}
set ::clock_tree_built [regexp {(4_cts|5_1_grt|6_final)\.odb$} $::env(DB_IN)]
read_sdc constraints/vpu_lane_func.sdc
# Views of the routed lane carry its extracted wires, those of the globally routed lane the
# router's wires, earlier ones an estimate from placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *6_final.odb $::env(DB_IN)]} {
  read_spef $::env(B)/6_final.spef
} elseif {[string match *5_1_grt.odb $::env(DB_IN)]} {
  # The global route stage stores its routes in the database. read_guides would put the guides in
  # their place, which the estimate cannot use (GRT-0008).
  set_wire_rc -clock -layer M5
  if {![grt::have_routes]} {
    error "views: $::env(DB_IN) holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name vpu_lane_$corner $::env(B)/vpu_lane_$corner.lib

# The mean clock arrival at the lane's registers, at the slow corner: the top's tree brings the
# spine's registers to the tap arrival plus this latency (flow/cts.tcl).
if {$corner eq "slow" && $::clock_tree_built} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set handle [open $::env(B)/clock_latency.txt w]
  puts $handle [format "%.1f" [expr {$total / $count}]]
  close $handle
}
