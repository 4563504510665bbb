# PORT BUFFERS
# A port that meets logic needs a buffer next to the pin. Ports wired only to buffers, inverters
# (hold buffers among them) and registers need none, and the clock ports lead into their trees.
proc single_stage {master} {
  set directions [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getIoType] : [continue]}
  }]
  return [expr {[lsort $directions] eq {INPUT OUTPUT}}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getSigType] ne "SIGNAL" || [$master isBlock] || [$master isSequential]} continue
    if {[single_stage $master]} continue
    set logic 1
  }
  if {!$logic} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -buffer_name port_buffer_[llength $buffered] -net_name port_net_[llength $buffered] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend buffered [$bterm getName]
}
puts "port buffers: [llength $buffered] ([lrange $buffered 0 9])"
