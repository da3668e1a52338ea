# ==========================================================================
# ci_check.tcl  Slice checks after global placement
# ==========================================================================

# CI_CHECK_DIR names another folder holding the two results below, and
# CI_CHECK_EXTRA_SDC one more constraint file; the tests of the check use
# them to show that it fails on a damaged database or constraint.
if {[info exists ::env(CI_CHECK_DIR)]} {
  set ::env(RESULTS_DIR) $::env(CI_CHECK_DIR)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set failures {}

# Constraints, read from the source so that a name that matches nothing
# shows. The flow's own SDC goes last, so that check_setup judges it.
set sdc_files {}
foreach sdc {constraints/frw_slice_func.sdc constraints/frw_slice_shift.sdc flow/slice/frw_slice.sdc} {
  lappend sdc_files $::env(PROJECT_ROOT)/$sdc
}
if {[info exists ::env(CI_CHECK_EXTRA_SDC)]} {
  set sdc_files [linsert $sdc_files 0 $::env(CI_CHECK_EXTRA_SDC)]
}
foreach sdc $sdc_files {
  puts "CI: reading $sdc"
  read_sdc $sdc
}
puts "CI: check_setup"
check_setup -verbose
puts "CI: check_setup done"

# Macros: placed, on the grid, inside the die and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}
puts "CI: [llength $macros] macros checked"

# Supplies: every supply pin on a net, and each grid connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
# Cells are not yet legal after global placement, so only the grid and
# the fixed cells are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# Verdict
foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures] == 0} {
  puts "CI PASS"
}
