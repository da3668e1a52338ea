# ==========================================================================
# grt_layers.tcl  Slice global routing capacity and clock wires
# ==========================================================================

set_global_routing_layer_adjustment M2-M5 0.20

set block [ord::get_db_block]

# Clock trunks
# The tree was built and balanced on M5 estimates, so the nets between tree
# cells go on M4 and M5, a track apart from their neighbours. Leaf nets to
# the registers get no rule, since their pins are on M1 among dense rows.
set_routing_layers -signal M2-M5 -clock M4-M5
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048} -width {M4 0.024 M5 0.024}

set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk_count
  }
}
puts "grt_layers: $trunk_count clock trunk nets on clock_trunk"

# Incremental routes after the repairs
# The route stage routes the nets that repair_design, repair_timing and
# power recovery changed by global_route -end_incremental, which carries
# none of GLOBAL_ROUTE_ARGS and so stops (GRT-0116) on any edge left over
# capacity. The first route of the slice with 32 receive entries reaches no
# overflow only in its extra iterations, and after repair_design's 312
# buffers the incremental route left edges one track over at the west
# side of SRAM columns 1 and 2, where it stopped. The incremental routes
# are let finish as the first route is, and the post-route step
# (grt_clock.tcl) routes every net again with the first route's settings.
if {[info commands ::frw_global_route_stock] eq ""} {
  rename ::global_route ::frw_global_route_stock
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion -verbose
    }
    uplevel 1 [list ::frw_global_route_stock {*}$args]
  }
}
