# FLOORPLAN AND SCAN CHECK
# Holds a placed or final database to the floorplan, scan and threshold
# voltage targets. Reads FLOORPLAN_ODB, by default the globally placed
# database. Any miss fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] scan_walk.tcl]
set placed [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]

set starting_utilization 53.0
set utilization_tolerance 1.5
set placed_utilization_limit 70.0
set aspect 1.8
set aspect_tolerance 0.005
set channel 10.0
set halo 1.0
set slvt_limit 28.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "FAIL $text"
}

read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
puts "Checking $placed"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "outline %.3f x %.3f um, %.4f to 1" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - $aspect) > $aspect * $aspect_tolerance} {
  fail [format "outline is %.4f to 1, not %.1f" $ratio $aspect]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synthesized_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "the database records no synthesized area"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
  puts [format "starting utilization %.1f%%" $start]
  if {abs($start - $starting_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%%, target %.0f%%" $start $starting_utilization]
  }
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set now [expr {100.0 * $area / $core_area}]
puts [format "placed utilization %.1f%%" $now]
if {$now > $placed_utilization_limit} {
  fail [format "placed utilization %.1f%% is over %.0f%%" $now $placed_utilization_limit]
}

# MACROS
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "expected one $master_name matching $pattern, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}

# The side of a macro's outline that its signal pins touch.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      if {[$shape xMin] == [$box xMin]} { incr west }
      if {[$shape xMax] == [$box xMax]} { incr east }
    }
  }
  return [expr {$west > $east ? "west" : "east"}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width} { fail "[$inst getName] is off the site grid" }
  if {[$box yMin] % $m4_pitch} { fail "[$inst getName] has its pins off the M4 tracks" }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box xMin] - $halo * $dbu < [$area xMax] && [$area xMin] < [$box xMax] + $halo * $dbu &&
        [$box yMin] - $halo * $dbu < [$area yMax] && [$area yMin] < [$box yMax] + $halo * $dbu} {
      fail "row [$row getName] is inside the keep-out of [$inst getName]"
      break
    }
  }
}
if {$macro_count != 10} { fail "$macro_count macros, expected 10" }

set previous_right ""
foreach store {pos vel ori mom} {
  set low [find_macro fakeram_256x64 "*u_store_${store}*u_bank_lo*"]
  set high [find_macro fakeram_256x64 "*u_store_${store}*u_bank_hi*"]
  if {$low eq "" || $high eq ""} continue
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  if {[$low getOrient] ne "MY" || [$high getOrient] ne "R0"} {
    fail "$store pair is [$low getOrient] and [$high getOrient], expected MY and R0"
  }
  if {[pin_side $low] ne "east" || [pin_side $high] ne "west"} { fail "$store pair does not face its pins into its channel" }
  set gap [um [expr {[$high_box xMin] - [$low_box xMax]}]]
  if {$gap < $channel || $gap > $channel + [um $site_width]} { fail [format "$store channel is %.3f um" $gap] }
  foreach inst [list $low $high] {
    if {[[$inst getBBox] yMax] != [$core yMax]} { fail "[$inst getName] is not flush with the north core edge" }
  }
  if {$previous_right eq ""} {
    if {[$low_box xMin] != [$core xMin]} { fail "$store pair is not flush with the west core edge" }
  } elseif {[$low_box xMin] < $previous_right || [$low_box xMin] - $previous_right >= $site_width} {
    fail "$store pair does not stand back to back with its west neighbour"
  }
  set previous_right [$high_box xMax]
  puts [format "%-4s pair: MY at %.3f, R0 at %.3f, channel %.3f um" $store [um [$low_box xMin]] [um [$high_box xMin]] $gap]
}

set frames [find_macro fakeram_256x64 "*u_const*u_frames*"]
set types [find_macro fakeram7_128x64 "*u_const*u_types*"]
if {$frames ne "" && $types ne ""} {
  set frames_box [$frames getBBox]
  set types_box [$types getBBox]
  foreach inst [list $frames $types] {
    if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "west"} { fail "[$inst getName] does not face west" }
    if {[$core xMax] - [[$inst getBBox] xMax] >= $site_width} { fail "[$inst getName] is not flush with the east core edge" }
  }
  if {[$frames_box yMax] != [$core yMax]} { fail "site frames are not flush with the north core edge" }
  set column_gap [expr {[$frames_box yMin] - [$types_box yMax]}]
  if {$column_gap < [expr {round($::env(RBI_COLUMN_GAP) * $dbu)}] || [$types_box xMin] != [$frames_box xMin]} {
    fail [format "type constants do not stand under the site frames %.3f um apart" $::env(RBI_COLUMN_GAP)]
  }
  if {$previous_right ne "" && [um [expr {[$frames_box xMin] - $previous_right}]] < $channel} {
    fail "the column's channel is narrower than $channel um"
  }
  puts [format "column: frames and types at %.3f, %.3f um apart, channel %.3f um" [um [$frames_box xMin]] [um $column_gap] [um [expr {[$frames_box xMin] - $previous_right}]]]
}

# PINS
set row_bottom [$core yMax]
set column_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
  } elseif {![string match *u_const* [$inst getName]]} {
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
  }
}
array set side_layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set pins [$term getBPins]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin $pins { foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
    } }
    continue
  }
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string match site_* $name]} {
    set want west
    set layers {M4 M6}
    set top $row_bottom
  } elseif {[string match pos_* $name]} {
    set want east
    set layers {M4 M6}
    set top $column_bottom
  } else {
    set want south
    set layers {M5}
    set top [$die yMax]
  }
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$side ne $want} { fail "$name is on the $side edge, expected $want" }
  if {$layer ni $layers} { fail "$name is on $layer, expected [join $layers { or }]" }
  if {[$box yMax] > $top} { fail "$name is not below the macros" }
  lappend side_layers($want) $layer
}
foreach side {west east} {
  if {![info exists side_layers($side)]} continue
  foreach layer {M4 M6} {
    if {$layer ni $side_layers($side)} { fail "no $side pin on $layer" }
  }
}

# M7 RESERVATION
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} { lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
}
set stripes [lsort -integer -index 0 $stripes]
set reserved 0
set widths {}
set starts {}
foreach stripe $stripes {
  lassign $stripe low high bottom top
  if {$bottom > [$die yMin] || $top < [$die yMax]} { fail "an M7 stripe does not span the block" }
  foreach track $tracks { if {$track > $low && $track < $high} { incr reserved } }
  lappend widths [expr {$high - $low}]
  lappend starts $low
}
set share [expr {[llength $tracks] ? 100.0 * $reserved / [llength $tracks] : 0}]
puts [format "M7: %d stripes, %d of %d tracks reserved (%.1f%%)" [llength $stripes] $reserved [llength $tracks] $share]
if {[llength $stripes] < 2} {
  fail "no M7 reservation stripes"
} else {
  if {abs($share - 100.0 / 3) > 1.0} { fail [format "M7 reservation is %.1f%% of the tracks" $share] }
  if {[lindex [lsort -integer $widths] 0] != [lindex [lsort -integer $widths] end]} { fail "M7 stripes differ in width" }
  set pitches {}
  for {set index 1} {$index < [llength $starts]} {incr index} {
    lappend pitches [expr {[lindex $starts $index] - [lindex $starts [expr {$index - 1}]]}]
  }
  set pitches [lsort -integer $pitches]
  if {[lindex $pitches end] - [lindex $pitches 0] > [$m7 getPitch]} { fail "M7 stripes are not evenly pitched" }
}

proc in_stripe {low high} {
  upvar #0 stripes stripes
  foreach stripe $stripes {
    if {$low < [lindex $stripe 1] && $high > [lindex $stripe 0]} { return 1 }
  }
  return 0
}

# Layer and extent of each shape of a special wire box, vias expanded.
proc shapes_of {box} {
  if {![$box isVia]} {
    return [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach part [$via getBoxes] {
    lappend shapes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
      [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
  }
  return $shapes
}

set intruders 0
set long_m7 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      foreach shape [shapes_of $box] {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getName] ni {M7 V6 V7}} continue
        if {[in_stripe $x0 $x1]} { incr intruders }
        if {$layer eq $m7 && max($x1 - $x0, $y1 - $y0) > $dbu} { incr long_m7 }
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] { foreach box [$pin getBoxes] {
    if {[$box getTechLayer] eq $m7 && [in_stripe [$box xMin] [$box xMax]]} { incr intruders }
  } }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} { fail "[$inst getName] obstructs M7" }
  }
}
if {$intruders} { fail "$intruders block shapes lie in the M7 reservation" }
if {$long_m7} { fail "$long_m7 supply shapes on M7 are more than via pads" }

# ROUTING LAYERS
# Supply straps run on M1, M2, M5, M6, M8 and M9, with only via pads between.
array set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) <= $dbu} continue
      incr straps([[$box getTechLayer] getName])
    }
  }
}
foreach layer [lsort [array names straps]] {
  if {$layer ni {M1 M2 M5 M6 M8 M9}} { fail "$straps($layer) supply straps on $layer" }
}
puts "supply straps on [join [lsort [array names straps]] {, }]"
if {![info exists ::env(MAX_ROUTING_LAYER)]} {
  fail "the flow's routing layers are not known"
} elseif {$::env(MAX_ROUTING_LAYER) ni $signal_layers} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}

# SCAN
# The input port behind a pin, through buffers and clock gates.
# Each net's answer is kept, since before placement one scan-enable net
# reaches every scan flop and scanning it once a flop took quadratic time.
set ::net_source [dict create]
proc source_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {![dict exists $::net_source $name]} {
    dict set ::net_source $name [net_source_port $net]
  }
  return [dict get $::net_source $name]
}
proc net_source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [$term getName] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[cell_class [$inst getMaster]] in {buffer inverter}} {
      set iterm [input_iterm $inst]
    } else {
      return ""
    }
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
    if {[source_port [$inst findITerm SE]] ne "scan_en"} { fail "[$inst getName] has its scan enable off scan_en" }
  } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
    lappend plain [$inst getName]
  } elseif {[string match ICG* $master_name] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    fail "clock gate [$inst getName] has its test enable off scan_en"
  }
}
foreach name $plain {
  if {![regexp {^u_(core|apb)_reset/} $name]} { fail "$name is not a scan flop" }
}
puts "scan: [llength $scan_flops] scan flops; plain flops (reset synchronizers): [join $plain {, }]"

set ports [lsort -dictionary [lmap term [$block getBTerms] { if {[string match scan_in* [$term getName]]} { $term getName } else continue }]]
array set seen {}
array set chain_cells {}
set lengths {}
foreach port $ports {
  set chain [string range $port 8 end-1]
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set length 0
  set clock ""
  set last ""
  set latched 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_element $net $scan_out] kind inst cells inverters others
    foreach cell $cells { incr chain_cells([[$cell getMaster] getName]) }
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "fork"} {
      fail "chain $chain forks after net [$net getName]"
      break
    }
    if {$kind eq ""} {
      fail "chain $chain stops at net [$net getName], which meets no scan input; other loads: [join [lrange $others 0 5] {, }]"
      break
    }
    if {[info exists seen($inst)]} { fail "chain $chain loops at [$inst getName]"; break }
    set seen($inst) 1
    if {$kind eq "latch"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set source [source_port [$inst findITerm CLK]]
    if {$clock ne "" && $source ne $clock && !$latched} {
      fail "chain $chain passes from $clock to $source at [$inst getName] without a lockup latch"
    }
    set clock $source
    set latched 0
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not end on $scan_out"
  } elseif {$last eq ""} {
    fail "chain $chain has no scan flop"
  } elseif {[$last getModule] ne "NULL" && [string match rbi_sync* [[$last getModule] getName]]} {
    fail "chain $chain ends on synchronizer flop [$last getName]"
  }
  lappend lengths $length
}
set covered [llength [lsearch -all -glob [lmap inst $scan_flops { info exists seen($inst) }] 1]]
puts "chains: [llength $ports], lengths [join $lengths { }]"
set chain_masters [lmap name [lsort [array names chain_cells]] { list $name $chain_cells($name) }]
puts "buffers and inverters on the chains: [expr {[llength $chain_masters] ? [join $chain_masters {, }] : "none"}]"
if {[llength $ports] != 8} { fail "[llength $ports] scan chains, expected 8" }
if {$covered != [llength $scan_flops]} { fail "[expr {[llength $scan_flops] - $covered}] scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced"
}

# THRESHOLD VOLTAGES
set counts(L) 0
set counts(R) 0
set counts(SL) 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr counts($flavour)
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} { fail "[llength $unknown] cells of no known threshold voltage: [join [lrange [lsort -unique $unknown] 0 5] {, }]" }
set cells [expr {$counts(L) + $counts(R) + $counts(SL)}]
set slvt [expr {$cells ? 100.0 * $counts(SL) / $cells : 0}]
puts [format "cells: %d (LVT %d, RVT %d, SLVT %d = %.1f%%)" $cells $counts(L) $counts(R) $counts(SL) $slvt]
if {$slvt > $slvt_limit} { fail [format "SLVT is %.1f%% of the cells, over %g%%" $slvt $slvt_limit] }

if {[llength $failures]} {
  puts "Floorplan check: [llength $failures] failed"
  exit 1
}
puts "Floorplan check: passed"
