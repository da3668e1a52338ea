# ==========================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ==========================================================================

# Cells that pass a signal on, plain or inverted
proc scan_is_repeater {inst} {
  regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]
}

# The cell behind a net, looking through repeaters
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![scan_is_repeater $inst]} {
      return $inst
    }
    set net [[$inst getFirstInput] getNet]
  }
  return NULL
}

# Flops whose D input a net reaches through repeaters alone
proc scan_captured_by {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# Remove a cell that drives nothing, then whatever that leaves idle behind it
proc scan_remove_idle {inst} {
  while {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        return
      }
    }
    set source NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set inst NULL
    if {$source ne "NULL" && [$source getITermCount] == 1 && [$source getBTermCount] == 0} {
      set inst [[$source getFirstOutput] getInst]
    }
  }
}

# Serpentine order of placed points {inst x y}
# Lanes run along the longer side of the group's box, in an even number, so
# that the chain starts and ends on the side nearest its pins.
proc scan_serpentine {points pin_x pin_y lane_pitch} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  if {$x_high - $x_low >= $y_high - $y_low} {
    lassign [list 1 $x_low $x_high $pin_x 2 $y_low $y_high $pin_y] along along_low along_high along_pin \
      across across_low across_high across_pin
  } else {
    lassign [list 2 $y_low $y_high $pin_y 1 $x_low $x_high $pin_x] along along_low along_high along_pin \
      across across_low across_high across_pin
  }
  set span [expr {max(1, $across_high - $across_low)}]
  set lanes [expr {2 * max(1, round($span / (2.0 * $lane_pitch)))}]

  set members [lrepeat $lanes {}]
  foreach point $points {
    set lane [expr {min($lanes - 1, int(double([lindex $point $across] - $across_low) * $lanes / $span))}]
    lset members $lane [linsert [lindex $members $lane] end $point]
  }
  set lane_order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_order $lane
  }
  if {2 * $across_pin > $across_low + $across_high} {
    set lane_order [lreverse $lane_order]
  }
  set rising [expr {2 * $along_pin <= $along_low + $along_high}]

  set order {}
  foreach lane $lane_order {
    set sorted [lsort -integer -index $along [lindex $members $lane]]
    if {!$rising} {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 0]
    }
    set rising [expr {!$rising}]
  }
  return $order
}

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# ------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------

# A chain of this level is an index k whose scan_in[k] reads nothing and
# whose scan_out[k] is tied low by the RTL. Other scan ports belong to
# hardened blocks and are already wired.
set chains {}
foreach out_port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$out_port getName] -> index]} {
    continue
  }
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    error "scan_stitch: scan_out\[$index\] has no scan_in\[$index\]"
  }
  if {[$in_port getNet] ne "NULL" && [[$in_port getNet] getITermCount] > 0} {
    continue
  }
  set source [scan_source [$out_port getNet]]
  if {$source eq "NULL" || ![string match TIE* [[$source getMaster] getName]]} {
    continue
  }
  set box [$in_port getBBox]
  lappend chains [list $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $chains]} {
  error "scan_stitch: no open scan port pair"
}
set chains [lsort -integer -index 1 $chains]

# Scan flops by placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------

# Equal groups by x, west to east, each taken by the chain whose pins are
# next in the same order, then a serpentine within each group. Lanes about
# 3 um wide keep most hops to a cell or two.
set lane_pitch [expr {3 * $units}]
set flops [lsort -integer -index 1 $flops]

# Flops that stand apart, above ::scan_apart_above (dbu, set by the
# including level), are left out of the groups, so that the lanes span only
# the rows that hold the rest, and are threaded into a chain after the flop
# nearest to them (see "Flops apart" below).
set apart {}
if {[info exists ::scan_apart_above]} {
  set kept {}
  foreach flop $flops {
    if {[lindex $flop 2] > $::scan_apart_above} {
      lappend apart $flop
    } else {
      lappend kept $flop
    }
  }
  set flops $kept
}
set chain_count [llength $chains]
set orders {}
for {set group 0} {$group < $chain_count} {incr group} {
  set first [expr {$group * [llength $flops] / $chain_count}]
  set last [expr {($group + 1) * [llength $flops] / $chain_count - 1}]
  lassign [lindex $chains $group] index pin_x pin_y
  dict set orders $index [scan_serpentine [lrange $flops $first $last] $pin_x $pin_y $lane_pitch]
}

# Flops apart
# At the top, the configuration write decode registers stand in the north
# band beside core 0's port. In one group with the south band's registers,
# the group's lanes spanned the die's height and the chain ended in the
# north band, 190 um from its scan_out pin (top run T16's first try,
# -116.8 ps at SS on scan_out[32] after the clock tree). They are threaded,
# west to east, behind the flop of any chain nearest to their mean x, so
# the chain climbs to them once and comes back.
if {[llength $apart]} {
  set apart [lsort -integer -index 1 $apart]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $apart {lindex $flop 1}]] / [llength $apart]}]
  set best ""
  dict for {index order} $orders {
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
      set box [[lindex $order $position] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mean_x)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_index $index
        set best_position $position
      }
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no chain position for [llength $apart] flops apart"
  }
  set order [dict get $orders $best_index]
  dict set orders $best_index [linsert $order [expr {$best_position + 1}] \
    {*}[lmap flop $apart {lindex $flop 0}]]
  puts "scan_stitch: [llength $apart] flops apart threaded into chain $best_index\
    after position $best_position"
}

# Reset synchronizer
# The flop that samples rst_n from its pin is a synchronizer's first stage.
# No chain may end on it, and the flop after it must be one that it feeds,
# so that its output reaches the next stage alone.
set reset_port [$block findBTerm rst_n]
set first_stages {}
if {$reset_port ne "NULL"} {
  foreach flop [scan_captured_by [$reset_port getNet]] {
    if {[string match SDFH* [[$flop getMaster] getName]]} {
      lappend first_stages $flop
    }
  }
}
foreach stage $first_stages {
  set next_stages [scan_captured_by [[$stage findITerm QN] getNet]]
  set position -1
  dict for {index order} $orders {
    set position [lsearch -exact $order $stage]
    if {$position >= 0} {
      break
    }
  }
  if {$position < 0} {
    continue
  }
  set follower [lindex $order [expr {$position + 1}]]
  if {$follower ne "" && [lsearch -exact $next_stages $follower] >= 0} {
    continue
  }
  if {![llength $next_stages]} {
    if {$position == [llength $order] - 1} {
      set order [lreplace $order end-1 end $stage [lindex $order end-1]]
      dict set orders $index $order
    }
    continue
  }

  # Move the nearest next stage behind the first stage
  set box [$stage getBBox]
  set best ""
  foreach candidate $next_stages {
    set other [$candidate getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  dict for {other_index other_order} $orders {
    set at [lsearch -exact $other_order $best]
    if {$at >= 0} {
      dict set orders $other_index [lreplace $other_order $at $at]
    }
  }
  set order [dict get $orders $index]
  set position [lsearch -exact $order $stage]
  dict set orders $index [linsert $order [expr {$position + 1}] $best]
  puts "scan_stitch: [$best getName] follows the first reset stage [$stage getName]"
}

# ------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------

# Every link runs from QN to SI, so the chain inverts at each stage. Port
# buffers are added here because the flow buffered the ports before the
# chains existed.
proc scan_place_near {inst x y core} {
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report {}
foreach chain $chains {
  lassign $chain index pin_x pin_y
  set order [dict get $orders $index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # Input buffer
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set input_buffer [odb::dbInst_create $block $buffer "scan_input_$index"]
  [$input_buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_input_net_$index"]
  [$input_buffer findITerm Y] connect $link
  scan_place_near $input_buffer $pin_x $pin_y $core

  # Links
  set length 0
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_net_[$flop getName]"]
      $output connect $link
    }
    set box [$flop getBBox]
    if {$previous ne ""} {
      lassign $previous x y
      set length [expr {$length + abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
    set previous [list [$box xMin] [$box yMin]]
  }

  # Output buffer in place of the tie
  set port_net [$out_port getNet]
  set tie_driver [$port_net getFirstOutput]
  $tie_driver disconnect
  scan_remove_idle [$tie_driver getInst]
  set output_buffer [odb::dbInst_create $block $buffer "scan_output_$index"]
  [$output_buffer findITerm A] connect $link
  [$output_buffer findITerm Y] connect $port_net
  set box [$out_port getBBox]
  scan_place_near $output_buffer [$box xMin] [$box yMin] $core

  set message [format "chain %2d  %5d flops  %7.0f um of links  %s to %s" $index [llength $order] \
    [expr {double($length) / $units}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan_stitch: $message"
  lappend report $message
}

# Supplies of the port buffers
global_connect

# Chain order for test pattern tools
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file [join $report \n]
  foreach chain $chains {
    set index [lindex $chain 0]
    set position 0
    foreach flop [dict get $orders $index] {
      puts $file "$index $position [$flop getName]"
      incr position
    }
  }
  close $file
}
