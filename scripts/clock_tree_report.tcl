set TAP_SPREAD_MAX 15.0
set INSERTION_MAX 600.0
set SKEW_MAX 100.0

proc fail {message} {
  puts "clock_tree_report: ERROR $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# DATABASE
if {![info exists ::env(CLOCK_DB)]} {
  fail "CLOCK_DB names no database"
}
if {![file exists $::env(CLOCK_DB)]} {
  fail "$::env(CLOCK_DB) not found"
}
read_db $::env(CLOCK_DB)
set design [[ord::get_db_block] getName]
set corner [env_or CORNER slow]
set sdc [env_or SDC constraints/${design}_func.sdc]
if {![file exists $sdc]} {
  fail "$sdc not found"
}

# The lanes are block instances in the top and timed by their own Liberty.
set lane_insts [lsort [get_cells -quiet -filter "ref_name == vpu_lane" *]]
set top_level [expr {[llength $lane_insts] > 0}]

# LIBRARIES AND CONSTRAINTS
source [file join [file dirname [info script]] read_corner.tcl]
if {$top_level} {
  foreach lib [env_or LANE_LIBS build/flow/vpu_lane/vpu_lane_${corner}.lib] {
    if {![file exists $lib]} {
      fail "$lib not found"
    }
    read_liberty $lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_tree_report: $design, corner $corner, $parasitics, late rise arrivals in ps"

# CLOCK NETWORK
# Walk from the clk port through buffers, inverters and clock gates to the sinks. Each net records
# whether a lane tap lies below it, which separates the H-tree from the branches hanging on it.
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "$design has no connected port clk"
}
set tree_buffers 0
set sinks {}

proc is_tree_cell {cell} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]
}

proc walk {net} {
  global tree_buffers sinks below_tap side_loads
  set has_tap 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "vpu_lane"} {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        fail "clk reaches [get_full_name $pin], not a lane's clk pin"
      }
      set has_tap 1
      lappend sinks [list tap $pin]
    } elseif {[is_tree_cell $cell]} {
      if {![string match ICG* [get_property $cell ref_name]]} {
        incr tree_buffers
      }
      # The tree builder adds dummy loads, buffers whose output is left open, to balance it.
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next eq "" || $next eq "NULL"} {
        continue
      }
      if {[walk $next]} {
        set has_tap 1
      } else {
        lappend side_loads([get_full_name $net]) $pin
      }
    } else {
      lappend sinks [list sink $pin]
      lappend side_loads([get_full_name $net]) $pin
    }
  }
  set below_tap([get_full_name $net]) $has_tap
  return $has_tap
}

array set below_tap {}
array set side_loads {}
walk [get_nets [[$clock_port getNet] getName]]
if {$tree_buffers == 0} {
  fail "no clock tree: clk reaches its sinks without a buffer"
}

# A lane's timing model is sequential, so its clk pin counts as a register's: it is a tap here.
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "vpu_lane"} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  fail "no register is clocked by clk"
}
set register_names {}
foreach pin $registers {
  dict set register_names [get_full_name $pin] 1
}
set register_arrivals {}
set macro_arrivals {}
foreach sink $sinks {
  lassign $sink kind pin
  if {$kind eq "sink"} {
    if {[dict exists $register_names [get_full_name $pin]]} {
      lappend register_arrivals [late_arrival $pin]
    } else {
      lappend macro_arrivals [late_arrival $pin]
    }
  }
}
if {[llength $register_arrivals] != [llength $registers]} {
  fail "[llength $registers] registers on clk, but [llength $register_arrivals] found below the clk port"
}
set register_min [tcl::mathfunc::min {*}$register_arrivals]
set register_max [tcl::mathfunc::max {*}$register_arrivals]
puts [format "registers: %d, arrivals %.1f to %.1f" [llength $register_arrivals] $register_min $register_max]
if {[llength $macro_arrivals] > 0} {
  puts [format "other clock pins: %d, arrivals %.1f to %.1f" [llength $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

# LANE LEVEL
# The lane's own tree, from its clk pin, is written out for the flat figures of the top.
if {!$top_level} {
  set out [env_or LATENCY_OUT build/checks/clock/${design}_${corner}_latency.txt]
  file mkdir [file dirname $out]
  set channel [open $out w]
  puts $channel [format "%s %s %.2f %.2f %d" $design $corner $register_min $register_max [llength $register_arrivals]]
  close $channel
  puts [format "FIGURE lane_latency_min_ps %.1f" $register_min]
  puts [format "FIGURE lane_latency_max_ps %.1f" $register_max]
  puts "clock_tree_report: lane latencies written to $out"
  exit 0
}

# H-TREE TAPS
set taps {}
foreach sink $sinks {
  lassign $sink kind pin
  if {$kind eq "tap"} {
    dict set taps [get_full_name [get_cells -of_objects $pin]] [late_arrival $pin]
  }
}
if {[llength $lane_insts] != 4 || [dict size $taps] != 4} {
  fail "[llength $lane_insts] lanes, and clk reaches [dict size $taps] lane clk pins"
}
foreach lane [lsort [dict keys $taps]] {
  puts [format "FIGURE tap_arrival_%s_ps %.1f" $lane [dict get $taps $lane]]
}
set tap_values [dict values $taps]
set tap_min [tcl::mathfunc::min {*}$tap_values]
set tap_max [tcl::mathfunc::max {*}$tap_values]
set tap_spread [expr {$tap_max - $tap_min}]
puts [format "FIGURE tap_spread_ps %.1f" $tap_spread]

# SPINE BRANCH
# Loads on an H-tree net that reach no tap are where the spine's own tree leaves the H.
set branch_pins {}
foreach net [array names side_loads] {
  if {$below_tap($net)} {
    lappend branch_pins {*}$side_loads($net)
  }
}
if {[llength $branch_pins] == 0} {
  fail "no branch leaves the H-tree for the spine"
}
foreach pin $branch_pins {
  puts [format "spine branch %s: %.1f" [get_full_name $pin] [late_arrival $pin]]
}
if {[llength $branch_pins] > 1} {
  puts "note: [llength $branch_pins] loads hang on the H-tree besides the taps, not one spine branch"
}

# FLAT FIGURES
# Lane registers sit at the tap arrival plus the lane's own latency from its clk pin, as measured
# on the lane database with an ideal slew at that pin. All four lanes share one netlist and layout.
set lane_file [env_or LANE_LATENCY build/checks/clock/vpu_lane_${corner}_latency.txt]
if {![file exists $lane_file]} {
  fail "$lane_file not found: run this script on the lane database at corner $corner first"
}
set channel [open $lane_file]
set fields [split [string trim [read $channel]]]
close $channel
if {[llength $fields] != 5 || [lindex $fields 0] ne "vpu_lane" || [lindex $fields 1] ne $corner
    || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
  fail "$lane_file is not a vpu_lane latency line of corner $corner"
}
lassign $fields - - lane_min lane_max lane_registers
puts [format "lane registers: %d per lane, latency %.1f to %.1f from the tap" $lane_registers $lane_min $lane_max]

set flat_min [expr {min($register_min, $tap_min + $lane_min)}]
set flat_max [expr {max($register_max, $tap_max + $lane_max)}]
set skew [expr {$flat_max - $flat_min}]
puts [format "FIGURE insertion_delay_ps %.1f" $flat_max]
puts [format "FIGURE flat_skew_ps %.1f" $skew]

# LIMITS
set missed 0
foreach {figure value limit} [list "tap spread" $tap_spread $TAP_SPREAD_MAX \
                                   "insertion delay" $flat_max $INSERTION_MAX \
                                   "flat skew" $skew $SKEW_MAX] {
  if {$value > $limit} {
    puts [format "clock_tree_report: FAIL %s %.1f ps, limit %.1f ps" $figure $value $limit]
    set missed 1
  }
}
if {$missed} {
  exit 1
}
puts "clock_tree_report: PASS"
