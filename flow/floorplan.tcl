# FIXED OUTLINE
# The outline was sized at the RTL freeze for 53% starting utilization,
# standard cells and macros together, at 1.8 to 1, and is fixed from then on:
# 307.152 x 170.64 um. The core keeps a margin of 2.16 um, so its height is 77
# steps of 2.16 um (eight rows and 45 M4 tracks each; macros flush with the
# north edge have their M4 pins on tracks) and its width 5,608 sites. The
# starting utilization that the netlist gives is reported here and judged by
# the floorplan check.
set die_width 307.152
set die_height 170.64
set margin 2.16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%, outline %.3f x %.3f um (%.3f to 1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]

# The placed database keeps the synthesized areas for the floorplan check.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area
