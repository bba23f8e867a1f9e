# ECO STAGES, COMMON START
# Sourced by each ECO stage (flow/eco.tcl, flow/eco_hold.tcl) after its
# settings: reads the routed database named by ECO_SOURCE_DIR with the SPEF
# that flow/eco_extract.tcl wrote, reports the timing before any change,
# records every cell and every net's wires as loaded, and defines the
# procedures that the stages share.
# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(RBI_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Each net's wire encoding as loaded (its entry count), so that a change to
# the wires of a net that the stage did not mean to reroute is seen
proc wire_prints {block skip} {
  set prints [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set prints [$net getName] none
    } else {
      dict set prints [$net getName] [$wire count]
    }
  }
  return $prints
}
set loaded_prints [wire_prints $block {}]

# TIMING FROM EXTRACTED WIRES
# OpenRCX has one rules file, so the same SPEF serves both corners.
define_process_corner -ext_model_index 0 X

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin $slack
    }
  }
  return $pins
}

# Standard cells and SLVT cells among them
proc flavour_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Timing on the SPEF of a stage: before any change, the one written by the
# extraction step (flow/eco_extract.tcl), since extracting here would
# reorder every wire of the database that this stage writes; after the
# change, one extracted here once the database is written.
proc spef_path {stage} {
  return $::env(OBJECTS_DIR)/5_4_eco_$stage.spef
}
proc report_on_spef {stage} {
  set spef [spef_path $stage]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures $corner $check worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      dict set figures $corner $check tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  lassign [flavour_counts [ord::get_db_block]] cells slvt
  dict set figures slvt [expr {double($slvt) / $cells}]
  puts "ECO $stage timing"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  return $figures
}

if {![file exists [spef_path before]]} {
  utl::error FLW 906 "ECO: no SPEF of the routed database at [spef_path before]; run flow/eco_extract.tcl first."
}
set before [report_on_spef before]
est::set_parasitics_src detailed_routing

# The global router's callbacks see every master swap and crash unless an
# incremental session is open, so one is opened before any change.
log_cmd global_route -start_incremental

# PLACEMENT SNAPSHOT
# Master, location and pin nets of a cell, to find the nets whose pins
# change or move
proc instance_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set initial [dict create]
foreach inst [$block getInsts] {
  dict set initial [$inst getName] [instance_record $inst]
}

# THRESHOLD-VOLTAGE TWINS
# ASAP7 draws the R, L and SL flavours of a cell on one layout, so a swap
# between them keeps every pin and wire in place.
set flavours {SL L R}

proc twin {inst step} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set cell [get_lib_cells -quiet */$stem[lindex $::flavours $index]]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

# Worst slack over a cell's outputs
proc output_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_$min_max])}]
  }
  return $worst
}

proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Cells of a path's data part, from the capturing end back to the launching
# register or port, the launching flip-flop last. r5's one hold miss at FF
# (-2.4 ps, a register into an SRAM chip enable through a hold buffer and an
# inverter, both already in the slowest flavour) left only the launching
# flip-flop to swap. Clock gates, latches and macros are never swapped.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[catch {sta::sta_to_db_inst $inst} db_inst] || $db_inst eq "NULL" || $db_inst eq ""} break
    set master [$db_inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[regexp {^S?DFF|^SDF} [$master getName]]} { lappend cells $inst }
      break
    }
    lappend cells $inst
  }
  return $cells
}

# Worst hold slack over a cell's inputs, so that a slower register does not
# trade its own data pin's hold for the path's
proc input_hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc hold_wns {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Endpoints under a slack target with the cells of their worst path, listed
# before any swap, since path objects do not survive one
proc failing_paths {min_max margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin \
                      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach inst [data_cells $path_end] {
      lappend cells [get_full_name $inst]
    }
    lappend paths [get_full_name [$path_end pin]] $cells
  }
  return $paths
}

# HOLD BY SWAPS (the stage calls hold_swap_pass)
# Each cell on a path under the hold target is made one flavour slower at a
# time, and the swap is kept only where the endpoint gains, the block's
# worst setup slack stays at the floor given (or where it was, if lower),
# and the cell's own setup and input hold slack hold. The first pass keeps
# setup at its target; only if hold still fails does a second pass let the
# swaps spend setup slack down to zero, since a hold miss fails and a thin
# setup margin does not.
set hold_swaps 0
set hold_tried 0
set hold_endpoints 0
# A stage may add a condition of its own on each hold swap, checked after
# the swap; by default there is none.
proc hold_swap_allowed {} {
  return 1
}

proc hold_swap_pass {setup_floor} {
  global hold_margin hold_swaps hold_tried hold_endpoints
  set hold_paths [failing_paths min $hold_margin]
  incr hold_endpoints [expr {[llength $hold_paths] / 2}]
  foreach {end_name cell_names} $hold_paths {
    set end_pin [get_pins $end_name]
    if {[get_property $end_pin slack_min] >= $hold_margin} continue
    set candidates {}
    foreach name $cell_names {
      lappend candidates [list $name [output_slack [get_cells $name] max]]
    }
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
      set inst [get_cells [lindex $entry 0]]
      while {[get_property $end_pin slack_min] < $hold_margin} {
        set cell [twin $inst 1]
        if {$cell eq ""} break
        set original [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
        set wns_before [setup_wns]
        set outputs_before [output_slack $inst max]
        set hold_before [get_property $end_pin slack_min]
        set inputs_before [input_hold_slack $inst]
        incr hold_tried
        replace_cell $inst $cell
        if {[output_slack $inst max] < min($outputs_before, $setup_floor)
            || [setup_wns] < min($wns_before, $setup_floor)
            || [get_property $end_pin slack_min] <= $hold_before
            || [input_hold_slack $inst] < min($inputs_before, $hold_margin)
            || ![hold_swap_allowed]} {
          replace_cell $inst $original
          break
        }
        incr hold_swaps
      }
      if {[get_property $end_pin slack_min] >= $hold_margin} break
    }
  }
}

# NEW CELLS
# Fillers make way and every placed cell is locked, so that the detailed
# placer moves only the cells that a stage adds, to the free sites nearest
# where they were put. The placer runs once here with nothing free to move,
# which sets up its grid: without that, insert_buffer's own legalizing of
# a new cell stopped with SIGFPE in dpl::Opendp::pointOffMacro (run t_hold10).
proc free_sites {block} {
  log_cmd remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  return $locked
}

proc place_new_cells {locked} {
  log_cmd detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}
