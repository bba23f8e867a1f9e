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

source [file join [file dirname [info script]] eco_start.tcl]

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
hold_swap_pass $setup_margin
if {[hold_wns] < 0} {
  hold_swap_pass 0
}
utl::info FLW 902 "ECO: $hold_swaps hold swaps kept of $hold_tried tried on $hold_endpoints endpoints."

# SLEW BY SWAPS
# The driver of each net with a slew miss is made faster one flavour at a
# time until the misses fall, while the SLVT share allows it and its hold
# slack stays within the margin; a driver that no flavour helps keeps its
# own. The miss that sign-off found on this block's route was on a net in a
# cone held constant by tie cells, which no timing path crosses, and which
# the flow's repair_design left.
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
  set original [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
  set count_before [sta::max_slew_violation_count]
  set kept 0
  while {[set cell [twin $inst -1]] ne ""} {
    set to_slvt [string match *_ASAP7_75t_SL [get_name $cell]]
    if {$to_slvt && $slvt + 1 > $slvt_limit * $cells} break
    replace_cell $inst $cell
    if {[output_slack $inst min] < $hold_margin} break
    if {[sta::max_slew_violation_count] < $count_before} {
      set kept 1
      break
    }
  }
  if {!$kept} {
    replace_cell $inst $original
    continue
  }
  incr slew_swaps
  incr slvt [string match *_ASAP7_75t_SL [get_property $inst ref_name]]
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
  set locked [free_sites $block]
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
  place_new_cells $locked
}

source [file join [file dirname [info script]] eco_end.tcl]
