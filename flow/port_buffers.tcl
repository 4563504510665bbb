# PORT BUFFERS
# A port that meets logic needs a buffer next to the pin. An input wired only to buffers,
# inverters (hold buffers among them) and flops' data pins needs none, nor an output driven by a
# buffer or an inverter. A flop's scan pins and a hardened block's pins count as logic. The clock
# ports lead into their trees.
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
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getSigType] ne "SIGNAL" || [single_stage $master]} continue
    if {$output != [$iterm isOutputSignal]} continue
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} continue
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
