# ==========================================================================
# cts_pre.tcl  Slice clock tree built by location
# ==========================================================================

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# (19 ohm/um), so the tree builder and every later estimate use M5 values.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, well ahead of
# the registers. They are taken off the clock here and hung on the register
# tree, never behind a clock gate, by the post-tree script.
set sram_count 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr sram_count
  }
}

# Root buffer at the clock pin
# The port sees one buffer beside it instead of the wire up to the trees.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root [odb::dbInst_create $block $root_master clk_root]
set bottom_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$bottom_row getBBox] yMin]} {
    set bottom_row $row
  }
}
set site_width [[$bottom_row getSite] getWidth]
set row_x [[$bottom_row getBBox] xMin]
set root_x [expr {([$port_box xMin] + [$port_box xMax] - [$root_master getWidth]) / 2}]
set root_x [expr {$row_x + ($root_x - $row_x) / $site_width * $site_width}]

# The root is locked, because the tree builder moves an unlocked root to
# the centre of its sinks and leaves the port driver on 90 um of wire.
$root setLocation $root_x [[$bottom_row getBBox] yMin]
$root setPlacementStatus LOCKED
set root_net [odb::dbNet_create $block clk_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set clock_net $root_net

# SRAM outlines
# The SRAMs block M1 to M4. A leaf whose registers lie on both sides of one
# was routed around it: in slice run S27, 34 of the 37 leaf nets with a
# register clock pin over the 60 ps clock slew limit at TT spanned the
# narrow SRAM of bank 1 or 2 (worst 217.2 ps, 5.2 kohm from the gate to the
# far register through a detour of about 85 um to the slice's north edge),
# and the other three read 60.2 to 61.4 ps.
set ::sink_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::sink_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Sink groups
# Pins are cut in half along the longer side until a group holds at most
# the given number of pins within the given width plus height. With
# apart = 1 (leaves), a group whose pins' box overlaps an SRAM is first cut
# at the SRAM's middle, so that no leaf spans an SRAM.
proc sink_groups {items size span {apart 0}} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$apart && [llength $items] > 1} {
    foreach macro $::sink_macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x0 >= $mx1 || $mx0 >= $x1 || $y0 >= $my1 || $my0 >= $y1} {
        continue
      }
      foreach index {1 2} middle [list [expr {($mx0 + $mx1) / 2}] [expr {($my0 + $my1) / 2}]] {
        set low {}
        set high {}
        foreach item $items {
          if {[lindex $item $index] < $middle} {
            lappend low $item
          } else {
            lappend high $item
          }
        }
        if {[llength $low] && [llength $high]} {
          return [concat [sink_groups $low $size $span $apart] [sink_groups $high $size $span $apart]]
        }
      }
    }
  }
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {[llength $items] <= $size && $width + $height <= $span * $::sink_dbu} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span $apart] \
                 [sink_groups [lrange $sorted $half end] $size $span $apart]]
}
set ::sink_dbu $dbu

proc sink_items {iterms} {
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  return $items
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# One buffer at the centre of each group, fed from the given net. Returns
# the buffer inputs as new items.
proc group_buffers {prefix groups source master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Clock gates
# Every gate is copied until each copy clocks one group of registers, at
# most 32 within 40 um, and stands at its centre. A gated register then
# sees the upper tree, its gate and no buffer, which takes the stock tree
# builder's three or four levels below each gate out of the insertion
# delay. The copies share the enable and the test enable. The synthesized
# ICGx1 in RVT is sized up to the SLVT ICGx4, which takes the load of a
# leaf buffer.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gate_inputs {}
set copy_count 0
foreach inst $gates {
  $inst swapMaster $gate_master
  set gated_net [[$inst findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }

  set index 0
  foreach group [sink_groups [sink_items $sinks] 32 40 1] {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_copy_$index"]
      foreach term {CLK ENA SE} {
        [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copy_count
    }
    lassign [centre $group] x y
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    lappend gate_inputs [list [$gate findITerm CLK] $x $y]
    incr index
  }
}

# Link registers
# The launching and capturing registers of the seam and status links get
# leaf buffers of their own, so that the post-tree script can set their
# arrival apart from the rest.
set link_cells [dict create]
foreach cell [concat [get_fanout -from [get_ports {seam_in_* stat_in_*}] -flat -only_cells -endpoints_only] \
                     [get_fanin -to [get_ports {seam_out_* stat_out_*}] -flat -only_cells -startpoints_only]] {
  dict set link_cells [sta::sta_to_db_inst $cell] 1
}

set link_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[dict exists $link_cells [$iterm getInst]]} {
    lappend link_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}
set link_inputs [group_buffers clklink_leaf [sink_groups [sink_items $link_pins] 16 30 1] \
  $clock_net BUFx12f_ASAP7_75t_SL]

# Free registers
set free_inputs [group_buffers clkfree_leaf [sink_groups [sink_items $free_pins] 24 30 1] \
  $clock_net BUFx12f_ASAP7_75t_SL]

# Upper tree
# The gates and the leaf buffers are grouped by location, level by level,
# until the root drives one trunk buffer. The tree builder is kept off this
# tree, because its H-tree starts at the centre of the slice and doubles
# back to the sinks beside the clock pin, which cost 30 ps.
# The trunk stands between the two halves' buffers, so that both hang on
# wires of about the same length. In slice run S28 the root at the south
# edge drove them directly, over 47 um to the south half and 141 um to the
# north half; the tree stage balanced that with delay cells on placement
# estimates, and once routed the north half's buffer read 107.6 ps after
# the root against 59.3 ps for the south half's, which launched the worst
# setup path (-10.2 ps at SS, u_gather.out_bank[5] to bank 2's merge) 54 ps
# after its capture. The root's wire up to the trunk is common to every
# register.
set items [concat $gate_inputs $link_inputs $free_inputs]
set level 0
foreach {size span master} {
  16   45 BUFx12f_ASAP7_75t_SL
   9  120 BUFx16f_ASAP7_75t_SL
   4 1000 BUFx16f_ASAP7_75t_SL
   2 1000 BUFx16f_ASAP7_75t_SL
} {
  incr level
  set items [group_buffers clktree_$level [sink_groups $items $size $span] $clock_net $master]
}

puts "cts_pre: $sram_count SRAM clock pins taken off, [llength $gates] clock gates with $copy_count copies,\
  [llength $link_inputs] link and [llength $free_inputs] free leaf buffers, [llength $items] buffers on the root"
