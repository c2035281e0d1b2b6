# Die and core. The outline is fixed at RTL freeze (FLOORPLAN_DIE_UM, the
# outline that the synthesized netlist of 83af870 gave at 48% utilization and
# aspect 1.593); no later synthesis moves it. The netlist's cells are still
# counted, and the report gives the starting utilization that results. Flops
# are counted at the area of their scan twin (DFFHQNx1 as SDFHx1), since the
# swap follows the floorplan. Without FLOORPLAN_DIE_UM the outline is derived
# from the netlist as it was before the freeze.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# core on the site grid, with an even margin to the die edge
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $::env(FLOORPLAN_MARGIN)
if {[info exists ::env(FLOORPLAN_DIE_UM)] && $::env(FLOORPLAN_DIE_UM) ne ""} {
  lassign $::env(FLOORPLAN_DIE_UM) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error "die size: FLOORPLAN_DIE_UM gives a core of $core_width x $core_height um, off the site grid"
    }
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/die_size.txt w]
foreach {name value} [list \
    cells $cells \
    flops_counted_as_scan $flops \
    cell_area_um2 [format %.1f $cell_area] \
    macros $macros \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    core_area_um2 [format %.1f [expr {$core_width * $core_height}]] \
    core_um [format "%.3f x %.3f" $core_width $core_height] \
    die_um [format "%.3f x %.3f" $die_width $die_height] \
    die_aspect [format %.3f [expr {$die_width / $die_height}]]] {
  puts "die size: $name $value"
  puts $report "$name $value"
}
close $report
