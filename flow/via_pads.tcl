# VIA PADS OF LEGAL WIDTH
# The deck's W.3 rules forbid a metal shape whose width across its layer's direction is an even
# multiple of the layer's minimum width. The SRAM views' M4 supply stripes are 0.096 um tall,
# four times M4's minimum, and pdngen sizes the M4 pad of each M4-to-M5 via on them to the
# stripe: 964 such pads in the lane, which the deck marks at the top (M4.W.3, make signoff at
# 93de91f). Since the SRAMs' cells are empty in the stream, the pads stand alone there. Each
# generated via whose pad has such a width gets half a minimum width more enclosure on both
# sides of that layer, so that the pad is one minimum width wider (0.12 um, a width in M4's
# width table). The pads lie over the SRAMs, whose abstracts block M1 to M4 to the router.
# The rule stands on M4 to M7 only. M8 and M9 have another W.3 (a length-dependent minimum
# width), and widening the top's 1.6 um M8-to-M9 pads to 1.64 um left a 39 nm jog at each strap's
# end: 14 M8.L.1 and 33 M9.L.1 markers (make signoff at 93de91f, runs/lane_closure.rst), 263 and
# 110 edges under 40 nm over the whole die in the routed top of runs/clock_feeds.rst.
proc legal_via_pads {} {
  set block [ord::get_db_block]
  set changed 0
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    set edited 0
    foreach side {Bottom Top} {
      set layer [$params get${side}Layer]
      if {[$layer getName] ni {M4 M5 M6 M7}} continue
      set width [$layer getWidth]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        set across [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        if {$across % $width == 0 && ($across / $width) % 2 == 0} {
          set axis [expr {$horizontal ? "Y" : "X"}]
          set enclosure [$params get${axis}${side}Enclosure]
          $params set${axis}${side}Enclosure [expr {$enclosure + $width / 2}]
          set edited 1
          puts "via pads: [$via getName] [$layer getName] pad [expr {double($across) / [$block getDbUnitsPerMicron]}] um\
            across its direction, enclosure [expr {$enclosure + $width / 2}] dbu"
        }
        break
      }
    }
    if {$edited} {
      $via setViaParams $params
      incr changed
    }
  }
  puts "via pads: $changed generated vias widened"
  return $changed
}
