source $::env(SCRIPTS_DIR)/util.tcl

# SETTINGS
# Slack targets are in ps, the library's unit. The ECO times the same
# extraction as sign-off (the release 1.1 database: 4.3 and 1.1 ps here,
# 4.31 and 1.05 ps in sign-off), so the targets guard against the route,
# not against the timer. Three detailed routes of one placement read,
# before this stage, setup -0.8, +4.3 and +7.7 ps at the slow corner and
# hold -2.1, -2.6 and -2.4 ps at the fast one (run record Route spread).
# The setup target of 8 ps lies above the best of them, so that every
# route is brought to the same floor and the stage's setup swaps run on
# each; the hold target of 1 ps is twice the routes' spread in hold.
set source_dir $::env(ECO_SOURCE_DIR)
set route_threads [expr {[env_var_exists_and_non_empty ECO_ROUTE_THREADS] ? $::env(ECO_ROUTE_THREADS) : 4}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 8}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 1}]
# Buffers are off unless asked for, because no routing of their nets has
# yet finished on r4.
set buffer_limit [expr {[env_var_exists_and_non_empty ECO_HOLD_BUFFERS] ? $::env(ECO_HOLD_BUFFERS) : 0}]
set slew_buffer_limit [expr {[env_var_exists_and_non_empty ECO_SLEW_BUFFERS] ? $::env(ECO_SLEW_BUFFERS) : 0}]
set slew_buffer BUFx12f_ASAP7_75t_L
set slvt_limit 0.28
set started [clock seconds]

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

# SETUP BY SWAPS
# repair_timing's swap move is not used here. On the base route it took a
# hold buffer HB4xp67 to a BUFx4, another footprint, and it destroyed the
# wires of every net at each cell that it changed, which stopped the stage
# with FLW-0907. Each cell on a path under the setup target is instead made
# one flavour faster at a time, by its twin on the same layout (replace_cell
# leaves the wires as routed), and the swap is kept only where the endpoint
# gains, no hold slack at the cell falls below the hold target (or below
# where it was), and the SLVT share stays within its limit.
set setup_paths [failing_paths max $setup_margin]
set setup_swaps 0
set setup_tried 0
lassign [flavour_counts $block] cells slvt
foreach {end_name cell_names} $setup_paths {
  set end_pin [get_pins $end_name]
  if {[get_property $end_pin slack_max] >= $setup_margin} continue
  set candidates {}
  foreach name $cell_names {
    lappend candidates [list $name [output_slack [get_cells $name] min]]
  }
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [get_cells [lindex $entry 0]]
    while {[get_property $end_pin slack_max] < $setup_margin} {
      set cell [twin $inst -1]
      if {$cell eq ""} break
      set to_slvt [string match *_ASAP7_75t_SL [get_name $cell]]
      if {$to_slvt && $slvt + 1 > $slvt_limit * $cells} break
      set original [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
      set setup_before [get_property $end_pin slack_max]
      set wns_before [hold_wns]
      set outputs_before [output_slack $inst min]
      set inputs_before [input_hold_slack $inst]
      incr setup_tried
      replace_cell $inst $cell
      if {[get_property $end_pin slack_max] <= $setup_before
          || [hold_wns] < min($wns_before, $hold_margin)
          || [output_slack $inst min] < min($outputs_before, $hold_margin)
          || [input_hold_slack $inst] < min($inputs_before, $hold_margin)} {
        replace_cell $inst $original
        break
      }
      incr setup_swaps
      incr slvt $to_slvt
    }
    if {[get_property $end_pin slack_max] >= $setup_margin} break
  }
}
utl::info FLW 909 "ECO: $setup_swaps setup swaps kept of $setup_tried tried on [expr {[llength $setup_paths] / 2}] endpoints."

# HOLD BY SWAPS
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
            || [input_hold_slack $inst] < min($inputs_before, $hold_margin)} {
          replace_cell $inst $original
          break
        }
        incr hold_swaps
      }
      if {[get_property $end_pin slack_min] >= $hold_margin} break
    }
  }
}
hold_swap_pass $setup_margin
if {[hold_wns] < 0} {
  hold_swap_pass 0
}
utl::info FLW 902 "ECO: $hold_swaps hold swaps kept of $hold_tried tried on $hold_endpoints endpoints."

# SLEW BY SWAPS
# The driver of each net with a slew miss is made one flavour faster while
# the SLVT share allows it and its hold slack stays within the margin.
set slew_swaps 0
set drivers [dict create]
foreach {pin slack} [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [$driver instance]] 1
  }
}
lassign [flavour_counts $block] cells slvt
foreach name [dict keys $drivers] {
  set inst [get_cells $name]
  set cell [twin $inst -1]
  if {$cell eq ""} continue
  set to_slvt [string match *_ASAP7_75t_SL [get_name $cell]]
  if {$to_slvt && $slvt + 1 > $slvt_limit * $cells} continue
  set count_before [sta::max_slew_violation_count]
  set original [get_lib_cells -quiet */[get_property $inst ref_name]]
  replace_cell $inst $cell
  if {[output_slack $inst min] < $hold_margin || [sta::max_slew_violation_count] >= $count_before} {
    replace_cell $inst [lindex $original 0]
    continue
  }
  incr slew_swaps
  incr slvt $to_slvt
}
utl::info FLW 903 "ECO: $slew_swaps slew swaps kept for [dict size $drivers] drivers."

# BUFFERS
# A net whose slew misses outlast the swaps gets one buffer at the centre
# of its failing loads, and hold misses that outlast the swaps get delay
# buffers, at most buffer_limit of them. Only the nets of these buffers
# are routed again.
set slew_nets [dict create]
foreach {pin slack} [slew_violators] {
  dict lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
set hold_failing [expr {[sta::worst_slack_cmd min] * 1e12 < $hold_margin && $buffer_limit > 0}]
set slew_buffering [expr {[dict size $slew_nets] > 0 && [dict size $slew_nets] <= $slew_buffer_limit}]
set netlist_changed [expr {$hold_failing || $slew_buffering}]
if {$netlist_changed} {
  log_cmd remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
if {$slew_buffering} {
  set index 0
  dict for {net loads} $slew_nets {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $loads])}]] \
                    [ord::dbu_to_microns [expr {round($sum_y / [llength $loads])}]]]
    log_cmd insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $loads] \
      -location $location -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    incr index
  }
  utl::info FLW 905 "ECO: $index slew buffers, [sta::max_slew_violation_count] slew pins left."
}
if {$hold_failing} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  set percent [expr {100.0 * $buffer_limit / [llength [$block getInsts]]}]
  log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $percent -verbose
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}
if {$netlist_changed} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# CHANGES
# A change of flavour alone needs no routing. Any other change of master,
# place or pin net sends the nets at that cell to the router.
set touched [dict create]
set added 0
set swapped 0
set resized 0
set swap_list {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_record $inst]
  if {![dict exists $initial $name]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr added
    foreach {pin net} [lindex $now 3] { dict set touched $net 1 }
    continue
  }
  set was [dict get $initial $name]
  dict unset initial $name
  if {$now eq $was} continue
  regsub {_ASAP7_75t_(SL|L|R)$} [lindex $now 0] {} stem_now
  regsub {_ASAP7_75t_(SL|L|R)$} [lindex $was 0] {} stem_was
  if {$stem_now eq $stem_was && [lrange $now 1 end] eq [lrange $was 1 end]} {
    incr swapped
    lappend swap_list "$name [lindex $was 0] -> [lindex $now 0]"
    continue
  }
  if {[lrange $now 1 2] ne [lrange $was 1 2] || $stem_now ne $stem_was} {
    incr resized
    foreach {pin net} [lindex $was 3] { dict set touched $net 1 }
    foreach {pin net} [lindex $now 3] { dict set touched $net 1 }
    continue
  }
  set before_nets [lindex $was 3]
  foreach {pin net} [lindex $now 3] {
    if {![dict exists $before_nets $pin] || [dict get $before_nets $pin] ne $net} {
      dict set touched $net 1
      if {[dict exists $before_nets $pin]} { dict set touched [dict get $before_nets $pin] 1 }
    }
  }
  foreach {pin net} $before_nets {
    if {![dict exists [lindex $now 3] $pin]} { dict set touched $net 1 }
  }
}
set removed 0
dict for {name was} $initial {
  set master [[ord::get_db] findMaster [lindex $was 0]]
  if {$master ne "NULL" && [$master getType] eq "CORE_SPACER"} continue
  incr removed
  foreach {pin net} [lindex $was 3] { dict set touched $net 1 }
}
foreach line $swap_list { puts "ECO swap $line" }
utl::info FLW 901 "ECO: $swapped flavour swaps, $added cells added, $resized moved or resized, $removed removed, [dict size $touched] nets to reroute."

# ROUTING OF THE CHANGED NETS
# The routed database keeps the global router's guides for every net, and
# the detailed router assigns tracks to, and builds its first passes over,
# whatever has guides. Guides are therefore kept for the changed nets only.

set rerouted 0
set route_violations 0
set others_changed 0
set route_seconds 0
if {$netlist_changed} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  # The global router also takes the nets of swapped cells as changed. Any
  # net it leaves without wires is routed with the others.
  log_cmd global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
      incr rerouted
      continue
    }
    $net clearGuides
  }

  # The router's first passes build a worker on every gcell of the grid,
  # each loading all the wires under it. The changed nets are therefore
  # grouped into clusters whose guide boxes, widened by ten gcells, meet,
  # and each cluster is routed alone with the grid cut down to its box.
  # The other changed nets lose their guides for that route and get them
  # back after it.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set clusters {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} continue
    set box [list 1e12 1e12 -1 -1]
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set box [list [expr {min([lindex $box 0], [$rect xMin] - 10 * $step_x)}] \
                 [expr {min([lindex $box 1], [$rect yMin] - 10 * $step_y)}] \
                 [expr {max([lindex $box 2], [$rect xMax] + 10 * $step_x)}] \
                 [expr {max([lindex $box 3], [$rect yMax] + 10 * $step_y)}]]
    }
    set names [list $name]
    set merged 1
    while {$merged} {
      set merged 0
      set kept {}
      foreach cluster $clusters {
        lassign [lindex $cluster 0] x0 y0 x1 y1
        if {$x0 <= [lindex $box 2] && [lindex $box 0] <= $x1 && $y0 <= [lindex $box 3] && [lindex $box 1] <= $y1} {
          set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                     [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
          lappend names {*}[lindex $cluster 1]
          set merged 1
        } else {
          lappend kept $cluster
        }
      }
      set clusters $kept
    }
    lappend clusters [list $box $names]
  }

  # Pin access for the new cells, once for all clusters
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  set route_start [clock seconds]
  log_cmd pin_access {*}$access_args
  set_thread_count $route_threads

  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_args [list -verbose 1 -no_pin_access]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set index 0
  foreach cluster $clusters {
    lassign [lindex $cluster 0] x0 y0 x1 y1
    set names [lindex $cluster 1]
    set saved {}
    foreach name [dict keys $touched] {
      if {[lsearch -exact $names $name] >= 0} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach guide [$net getGuides] {
        set rect [$guide getBox]
        lappend saved [list $net [$guide getLayer] [$guide getViaLayer] \
                         [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$guide isCongested]]
      }
      $net clearGuides
    }
    set first_x [expr {max(0, int(($x0 - [lindex $grid_x 0]) / $step_x))}]
    set first_y [expr {max(0, int(($y0 - [lindex $grid_y 0]) / $step_y))}]
    set last_x [expr {min([llength $grid_x], int(ceil(double($x1 - [lindex $grid_x 0]) / $step_x)))}]
    set last_y [expr {min([llength $grid_y], int(ceil(double($y1 - [lindex $grid_y 0]) / $step_y)))}]
    $grid resetGrid
    $grid addGridPatternX [expr {[lindex $grid_x 0] + $first_x * $step_x}] [expr {$last_x - $first_x}] $step_x
    $grid addGridPatternY [expr {[lindex $grid_y 0] + $first_y * $step_y}] [expr {$last_y - $first_y}] $step_y
    utl::info FLW 904 "ECO: cluster $index, [llength $names] nets, window of [expr {$last_x - $first_x}] x [expr {$last_y - $first_y}] gcells."
    set report $drc_report.$index
    file delete $report
    log_cmd detailed_route -output_drc $report {*}$route_args
    $grid resetGrid
    $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
    $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
    foreach entry $saved {
      lassign $entry net layer via_layer gx0 gy0 gx1 gy1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested
    }
    if {[file exists $report]} {
      set file [open $report]
      foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} { incr route_violations }
      }
      close $file
    }
    incr index
  }
  set route_seconds [expr {[clock seconds] - $route_start}]
  set_thread_count $::env(NUM_CORES)

  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Wires of nets the ECO did not touch, against their state as loaded. With
# nothing rerouted, any change is an error: the database would no longer
# be the routed one.
dict for {name print} [wire_prints $block $touched] {
  if {![dict exists $loaded_prints $name] || [dict get $loaded_prints $name] ne $print} {
    incr others_changed
    if {$others_changed <= 20} {
      set was [expr {[dict exists $loaded_prints $name] ? [dict get $loaded_prints $name] : "absent"}]
      puts "ECO wire changed $name: $was -> $print entries"
    }
  }
}
if {$others_changed > 0 && !$netlist_changed} {
  utl::error FLW 907 "ECO: the wires of $others_changed nets changed although no net was rerouted."
}

# WRITE
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [spef_path after]
set after [report_on_spef after]

# SUMMARY
set peak 0
set status [open /proc/self/status]
foreach line [split [read $status] "\n"] {
  regexp {^VmHWM:\s+(\d+)} $line -> peak
}
close $status
puts "ECO summary"
puts [format "  swaps %d (setup %d, hold %d, slew %d), cells added %d, moved or resized %d, removed %d" \
  $swapped $setup_swaps $hold_swaps $slew_swaps $added $resized $removed]
puts [format "  nets rerouted %d, other nets whose wires changed %d, router violations %d" \
  $rerouted $others_changed $route_violations]
puts [format "  detailed route %d s, stage %d s, peak memory %.1f GB" \
  $route_seconds [expr {[clock seconds] - $started}] [expr {$peak / 1048576.0}]]
puts [format "  %-6s %-5s %12s %10s %12s %10s" corner check "worst before" "TNS before" "worst after" "TNS after"]
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts [format "  %-6s %-5s %12.1f %10.1f %12.1f %10.1f" $corner $check \
      [dict get $before $corner $check worst] [dict get $before $corner $check tns] \
      [dict get $after $corner $check worst] [dict get $after $corner $check tns]]
  }
}
puts [format "  slew violations %d -> %d, capacitance violations %d -> %d, SLVT share %.1f%% -> %.1f%%" \
  [dict get $before slew] [dict get $after slew] [dict get $before capacitance] [dict get $after capacitance] \
  [expr {100 * [dict get $before slvt]}] [expr {100 * [dict get $after slvt]}]]

# The stage fails unless setup and hold are met at every corner, so that a
# route which it cannot close stops here rather than at sign-off.
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    if {[dict get $after $corner $check worst] < 0} {
      utl::error FLW 908 "ECO: $check slack at the $corner corner is still negative ([format %.1f [dict get $after $corner $check worst]] ps)."
    }
  }
}
