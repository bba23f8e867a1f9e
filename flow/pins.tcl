# PIN PLACEMENT
# Site records enter on the west edge and positions leave on the east, both
# below the macros and alternating between M4 and M6. Everything else is on
# the south edge on M5: each scan chain's ports under its own strip of the
# core, the clock at the middle, and APB beside it.
set clearance 2.16
set pin_length 0.4

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set store_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $dbu}]
set types_height [expr {double([[[ord::get_db] findMaster fakeram7_128x64] getHeight]) / $dbu}]

# Tracks of a layer across the edge that the pins leave by, in microns.
proc tracks_of {layer_name direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set coordinates [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  return [lmap coordinate $coordinates { expr {double($coordinate) / $dbu} }]
}

# The free track nearest to a wanted position; taken tracks are remembered
# in the array named by used.
proc nearest_track {tracks wanted used_name} {
  upvar 1 $used_name used
  set best ""
  foreach track $tracks {
    if {[info exists used($track)]} continue
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} { set best $track }
  }
  set used($best) 1
  return $best
}

proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over [low, high] of a side edge, alternating layers.
proc place_side {names x layers low high pin_length} {
  set count [llength $names]
  set index 0
  foreach layer $layers { set tracks($layer) [tracks_of $layer horizontal] }
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set wanted [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
    set y [nearest_track $tracks($layer) $wanted used_$layer]
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length $width] -force_to_die_boundary
    incr index
  }
}

# SITE RECORDS, WEST
set west_top [expr {$core_top - $store_height - $clearance}]
place_side [concat site_valid site_ready [port_bits {site_data*}]] 0 {M4 M6} \
  [expr {$core_bottom + $clearance}] $west_top $pin_length

# POSITIONS, EAST
set east_top [expr {$core_top - $store_height - $::env(RBI_COLUMN_GAP) - $types_height - $clearance}]
place_side [concat pos_valid pos_ready [port_bits {pos_data*}]] $die_width {M4 M6} \
  [expr {$core_bottom + $clearance}] $east_top $pin_length

# SOUTH EDGE
set south_tracks [tracks_of M5 vertical]
set south_width [expr {double([[$tech findLayer M5] getWidth]) / $dbu}]
set middle [expr {$die_width / 2.0}]
set pin_pitch 0.48
set wanted {}

set chains [llength [port_bits {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip_middle [expr {$die_width * ($chain + 0.5) / $chains}]
  lappend wanted "scan_in\[$chain\]" [expr {$strip_middle - 1.0}] "scan_out\[$chain\]" [expr {$strip_middle + 1.0}]
}
lappend wanted clk $middle rst_n [expr {$middle + $pin_pitch}] scan_en [expr {$middle + 2 * $pin_pitch}]

set apb [concat apb_clk apb_rst_n apb_sel apb_enable apb_write [port_bits {apb_addr*}] [port_bits {apb_wdata*}] \
  [port_bits {apb_rdata*}] apb_ready apb_slverr]
set x [expr {$middle - 2 * $pin_pitch}]
foreach name $apb {
  lappend wanted $name $x
  set x [expr {$x - $pin_pitch}]
}

foreach {name x} $wanted {
  set track [nearest_track $south_tracks $x used_south]
  place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size [list $south_width $pin_length] -force_to_die_boundary
}

set unplaced {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 511 "Ports without a place: $unplaced"
}
