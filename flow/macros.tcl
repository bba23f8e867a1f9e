# MACRO ROW
# The body-state stores stand in pairs along the north edge, west to east in
# the order of the data flow. In a pair the low bank is mirrored (MY) and the
# high bank is not (R0), so both face their pins into the channel between
# them, and neighbouring pairs stand back to back. Site frames over type
# constants form the north-east column, pins west into their own channel.
set channel 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 501 "Expected one $master_name matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round a distance up to whole sites, so every macro stays on the site grid.
proc whole_sites {distance site_width} {
  return [expr {$site_width * ceil($distance / $site_width - 1e-6)}]
}

set x $core_left
foreach store {pos vel ori mom} {
  set low [find_macro fakeram_256x64 "*u_store_${store}*u_bank_lo*"]
  set high [find_macro fakeram_256x64 "*u_store_${store}*u_bank_hi*"]
  lassign [size_of $low] width height
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$low getName] -location [list $x $y] -orientation MY
  set x [expr {$x + [whole_sites [expr {$width + $channel}] $site_width]}]
  place_macro -macro_name [$high getName] -location [list $x $y] -orientation R0
  set x [expr {$x + [whole_sites $width $site_width]}]
}
set row_end $x

set frames [find_macro fakeram_256x64 "*u_const*u_frames*"]
set types [find_macro fakeram7_128x64 "*u_const*u_types*"]
lassign [size_of $frames] frames_width frames_height
lassign [size_of $types] types_width types_height
set column_x [expr {$core_left + $site_width * floor(($core_right - $frames_width - $core_left) / $site_width + 1e-6)}]
if {$column_x - $row_end < $channel} {
  utl::error FLW 502 "The core is too narrow for the macro row: [format %.3f [expr {$column_x - $row_end}]] um before the column."
}
place_macro -macro_name [$frames getName] -location [list $column_x [expr {$core_top - $frames_height}]] -orientation R0
# The two macros of the column stand one 2.16 um step apart. Abutting (runs
# r1, r2 and r4), the router left an M4 spacing marker at the type macro's
# top-left pin, whose wire had no room beside the site-frame macro's corner.
# A whole step keeps the type macro's M4 pins on tracks and its rows aligned,
# and is many M4 pitches (0.048 um) wide; with the 1.08 um halos it holds no row.
set column_gap $::env(RBI_COLUMN_GAP)
place_macro -macro_name [$types getName] \
  -location [list $column_x [expr {$core_top - $frames_height - $column_gap - $types_height}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-34s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
