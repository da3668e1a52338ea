# ==========================================================================
# config_place.tcl  Configuration decode beside core 0's port, copies by slice
# ==========================================================================

# Sourced as the flow's PRE_GLOBAL_PLACE_SKIP_IO_TCL. The configuration
# decoder's write decode registers (the value, and the enable, height and
# width write strobes) take core 0's data and tag straight from the north
# edge. Left to the placer, they went to the south band with the rest of the
# decoder, so that the input leg ran from the port over slice 0's height:
# run T15 read -85.1 ps at SS on core0_data[12] to u_config.value_q[12], a
# 184 um net on M3 with 302.8 ps of wire delay. The floorplan puts these
# registers beside core 0's port, and the next cycle carries the decoded
# write down to the pending copies with no logic. They are placed here in
# the north band's two top rows, under the port bits they take, and held
# FIRM (fixed) through global and detailed placement; place_repair.tcl releases
# them to PLACED afterwards, so that later repair may size them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/top/top_lib.tcl
set slice_top [top_slice_top $block config_place 740]

# The north band's rows, highest first
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $slice_top} {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
if {[llength $rows] < 2} {
  utl::error FLW 741 "config_place: the north band has [llength $rows] rows"
}

# Cells already in a row (taps), as x intervals
proc config_taken {block row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $taken
}

# Place a cell at the first free site at or right of x in the row, at most
# limit dbu right of x; returns 1 when placed
proc config_put {inst x row taken_name {limit ""}} {
  upvar $taken_name taken
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set width [[$inst getMaster] getWidth]
  set x [expr {max($origin, $origin + (($x - $origin) / $site) * $site)}]
  set end [[$row getBBox] xMax]
  if {$limit ne ""} {
    set end [expr {min($end, $x + $limit + $width)}]
  }
  while {$x + $width <= $end} {
    set clash ""
    foreach interval $taken {
      lassign $interval x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clash $x1
        break
      }
    }
    if {$clash eq ""} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend taken [list $x [expr {$x + $width}]]
      return 1
    }
    set x [expr {$origin + (($clash - $origin + $site - 1) / $site) * $site}]
  }
  return 0
}

proc config_port_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 743 "config_place: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The value register bits under their port bits, in the top row
set value_row [lindex $rows 0 1]
set taken [config_taken $block $value_row]
set placed 0
for {set bit 0} {$bit < 13} {incr bit} {
  set inst [$block findInst "u_config.value_q\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    utl::error FLW 744 "config_place: no register u_config.value_q\[$bit\]"
  }
  set width [[$inst getMaster] getWidth]
  if {![config_put $inst [expr {[config_port_x $block "core0_data\[$bit\]"] - $width / 2}] $value_row taken]} {
    utl::error FLW 742 "config_place: no room for [$inst getName] in the north band"
  }
  incr placed
}

# The write strobes under the address bits, in the row below
set strobe_row [lindex $rows 1 1]
set taken [config_taken $block $strobe_row]
set x [config_port_x $block "core0_data\[16\]"]
set strobes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config\.(enable|height|width)_write_q} [$inst getName]]} {
    lappend strobes $inst
  }
}
if {[llength $strobes] != 10} {
  utl::error FLW 745 "config_place: [llength $strobes] write strobe registers, 10 expected"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $strobes] {
  if {![config_put $inst $x $strobe_row taken]} {
    utl::error FLW 742 "config_place: no room for [$inst getName] in the north band"
  }
  set x [expr {[[$inst getBBox] xMax]}]
  incr placed
}
puts "config_place: $placed decode registers fixed in the north band at\
  [expr {[lindex $rows 0 0] / double($dbu)}] and [expr {[lindex $rows 1 0] / double($dbu)}] um"

# --------------------------------------------------------------------------
# Pending copies beside their slices
# --------------------------------------------------------------------------

# Each column's pending copy (cfg_width, cfg_height, cfg_left, cfg_right)
# drives only its own slice's cfg_ pins on the slice's south edge. With the
# decode in the north band, the placer pulled copies of the east columns
# towards the die's middle: in run T17 ``u_config.cfg_height[99]`` (column
# 7) stood under column 3 and its 184 ps wire to slice 7's pin left -64.3
# ps at SS. The plan puts every copy beside its slice, and the decoded
# write reaches it a cycle later with no logic, so each copy register is
# held under its slice pin in the south band's top rows, in the same way
# as the decode registers.
set slice_bottom [top_slice_bottom $block config_place 740]
set south_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $slice_bottom} {
    lappend south_rows [list [[$row getBBox] yMin] $row]
  }
}
set south_rows [lrange [lsort -integer -decreasing -index 0 $south_rows] 0 3]
set south_taken {}
foreach entry $south_rows {
  lappend south_taken [config_taken $block [lindex $entry 1]]
}
set reach [expr {10 * $dbu}]
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^u_config\.cfg_(width|height|left|right)\\?\[([0-9]+)\\?\]} [$inst getName] -> kind index]} {
    continue
  }
  switch $kind {
    width   { set column [expr {$index / 4}];  set pin "cfg_width\[[expr {$index % 4}]\]" }
    height  { set column [expr {$index / 13}]; set pin "cfg_height\[[expr {$index % 13}]\]" }
    default { set column $index;               set pin "cfg_$kind" }
  }
  set slice [$block findInst u_slice_$column]
  if {$slice eq "NULL" || [set iterm [$slice findITerm $pin]] eq "NULL"} {
    utl::error FLW 747 "config_place: no pin u_slice_$column/$pin for [$inst getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set done 0
  foreach entry $south_rows k [lsearch -all $south_rows *] {
    set taken [lindex $south_taken $k]
    if {[config_put $inst $x [lindex $entry 1] taken $reach]} {
      lset south_taken $k $taken
      set done 1
      break
    }
  }
  if {!$done} {
    utl::error FLW 748 "config_place: no room for [$inst getName] within 10 um of u_slice_$column/$pin"
  }
  incr copies
}
if {$copies != 150} {
  utl::error FLW 749 "config_place: $copies pending copy registers, 150 expected"
}
puts "config_place: $copies pending copy registers fixed under their slice pins"
