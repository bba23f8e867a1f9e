source $::env(SCRIPTS_DIR)/util.tcl

# HOLD MARGIN ECO ON THE SIGNED-OFF DATABASE
# Raises every hold slack of the signed-off routed database (ECO_SOURCE_DIR)
# to the hold target at both of the flow's corners, with the flow's SDC,
# which leaves scan_en free and so times functional and shift paths
# together. A top that times the tile flat saw hold 4 to 6 ps worse inside
# a block than the block alone ('signoff help closing', ASAP7 at 20,000
# cells and more), so the block carries 6 ps of its own on top of the
# specification's 10 ps of hold uncertainty.
#
# The endpoints under the target are first counted by kind (table in the
# log and in the stage's report). Each is then mended with the smallest
# change that its setup slack allows: flavour swaps on its path where they
# are enough (no routing), else a delay cell in front of the capture pin,
# placed on a free site next to it while every other cell is locked, with
# a second one behind it where one is not enough. Only the nets of the new
# cells, and any net that the global router leaves without wires, are
# routed again; the wires of every other net must stay as routed.
set source_dir $::env(ECO_SOURCE_DIR)
set route_threads [expr {[env_var_exists_and_non_empty ECO_ROUTE_THREADS] ? $::env(ECO_ROUTE_THREADS) : 4}]
# The goal is 6 ps in sign-off. The stage aims 0.5 ps higher, since its
# timing of a new cell's nets before they are routed has no wire on them.
set hold_goal 6.0
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 6.5}]
# Delay cells, the quickest first. The HB cells are ASAP7's delay buffers;
# the platform's list of cells not to use bars them with the other
# fractional drives, and the flow frees them only for hold repair, as
# flow/cts_post.tcl does. BUFx2 in the slower flavours comes first, since
# most misses need only a few ps.
set delay_cells {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set chain_limit 2
set started [clock seconds]

source [file join [file dirname [info script]] eco_start.tcl]

# The setup floor is the routed database's own worst setup slack: no swap
# or delay cell may take an endpoint below it, so the block's worst setup
# slack stays where the signed-off database had it.
set setup_floor 1e30
foreach corner $::env(CORNERS) {
  set setup_floor [expr {min($setup_floor, [dict get $before $corner setup worst])}]
}
utl::info FLW 910 "ECO hold: target [format %.1f $hold_margin] ps, setup floor [format %.2f $setup_floor] ps."

# CLOCK-GATE ENABLES
# Sign-off reads the setup of clock-gate enables much tighter than this
# stage's timer: u_seq/body_sites[0] to g_reduce[1].u_gate ENA read 40.16 ps
# here and 11.89 ps in release 1.2's sign-off, whose worst setup path it
# was. In the first run of this stage one hold swap on that path
# (place34235, BUFx4 SL to R) took it to 10.87 ps in sign-off, below
# release 1.2's setup. A swap is therefore kept only if no enable whose
# slack here lies under the gap (28.3 ps) plus release 1.2's signed-off
# setup (11.9 ps) plus 1 ps loses slack.
set enable_floor [expr {[env_var_exists_and_non_empty ECO_HOLD_ENABLE_FLOOR] ? $::env(ECO_HOLD_ENABLE_FLOOR) : 41.2}]
set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
proc enable_slacks {} {
  set slacks {}
  foreach pin $::enable_pins { lappend slacks [get_property $pin slack_max] }
  return $slacks
}
set enable_before [enable_slacks]
proc hold_swap_allowed {} {
  set now [enable_slacks]
  foreach was $::enable_before slack $now {
    if {$slack < $was && $slack < $::enable_floor} { return 0 }
  }
  set ::enable_before $now
  return 1
}
utl::info FLW 913 "ECO hold: [llength $enable_pins] clock-gate enables watched, [llength [lmap s $enable_before {expr {$s < $enable_floor ? 1 : [continue]}}]] under [format %.1f $enable_floor] ps."

# COUNT BY KIND
# The unit of a cell is the first level of its name.
proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

proc db_master {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

# Kind of a hold path: to an SRAM pin (by pin name), into a scan input
# (a shift path), from or to a port, out of an SRAM, or register to
# register inside one unit or between two
proc path_kind {path_end} {
  set end [$path_end pin]
  # The path's pins run from its end back through the launching register
  # or port into the clock tree: the data starts at the first port,
  # register or macro going back.
  set start ""
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set start $pin
    if {[$pin is_top_level_port]} break
    set master [db_master $pin]
    if {[$master isSequential] || [$master isBlock]} break
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} { return "port" }
  set end_master [db_master $end]
  if {[$end_master isBlock]} {
    regsub {\[\d+\]$} [get_property $end lib_pin_name] {} base
    return "SRAM $base"
  }
  if {[get_property $end lib_pin_name] eq "SI"} { return "scan shift" }
  if {[[db_master $start] isBlock]} { return "SRAM read" }
  set from [unit_of [get_full_name [$start instance]]]
  set to [unit_of [get_full_name [$end instance]]]
  return [expr {$from eq $to ? "inside a unit" : "between units"}]
}

# Every endpoint under the target, with its kind and its hold and setup
# slack (the worst over both corners), worst first. The paths are read
# before any slack is asked for, since asking may search again and free them.
proc hold_endpoints {target} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $target \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [$path_end pin] [path_kind $path_end]]
  }
  set rows {}
  foreach entry $found {
    lassign $entry end kind
    lappend rows [list [get_full_name $end] $kind [get_property $end slack_min] [get_property $end slack_max]]
  }
  return $rows
}

proc kind_table {title rows} {
  set kinds [dict create]
  foreach row $rows {
    lassign $row pin kind hold setup
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 1e30 1e30]
    }
    lassign [dict get $kinds $kind] count worst_hold worst_setup
    dict set kinds $kind [list [incr count] [expr {min($worst_hold, $hold)}] [expr {min($worst_setup, $setup)}]]
  }
  puts "ECO hold table: $title"
  puts [format "  %-22s %8s %14s %16s" kind endpoints "worst hold ps" "their setup ps"]
  foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] count worst_hold worst_setup
    puts [format "  %-22s %8d %14.2f %16.1f" $kind $count $worst_hold $worst_setup]
  }
  puts [format "  %-22s %8d" total [llength $rows]]
}

set rows_before [hold_endpoints $hold_goal]
kind_table "endpoints under $hold_goal ps before the ECO" $rows_before
set listing [open $::env(REPORTS_DIR)/5_5_eco_hold_endpoints.txt w]
puts $listing "# endpoint, kind, hold slack (ps), setup slack (ps), the worst over both corners, before the ECO"
foreach row $rows_before { puts $listing [join $row "\t"] }
close $listing

# SWAPS
# make eco-hold runs this stage twice: swaps alone first (ECO_HOLD_CELLS=0),
# then, on that database in a session of its own, delay cells alone
# (ECO_HOLD_SWAPS=0). With swaps and new cells in one session, the nets of
# the swapped cells lost their wires before the route (72 nets in the
# second attempt); in two sessions only the new cell's two nets were
# routed (run record Hold margin ECO).
set do_swaps [expr {[env_var_exists_and_non_empty ECO_HOLD_SWAPS] ? $::env(ECO_HOLD_SWAPS) : 1}]
set do_cells [expr {[env_var_exists_and_non_empty ECO_HOLD_CELLS] ? $::env(ECO_HOLD_CELLS) : 1}]
if {$do_swaps} {
  hold_swap_pass $setup_floor
}
utl::info FLW 902 "ECO: $hold_swaps hold swaps kept of $hold_tried tried on $hold_endpoints endpoints."

# DELAY CELLS AT THE CAPTURE PIN
# Each is put at its pin and legalized with every other cell locked
# (free_sites, place_new_cells).
set netlist_changed 0
set reroute_nets {}
set buffered {}
set short {}
set added_cells 0
set rows [expr {$do_cells ? [hold_endpoints $hold_margin] : {}}]
if {[llength $rows] > 0} {
  set netlist_changed 1
  set locked [free_sites $block]
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  set index 0
  foreach row $rows {
    lassign $row pin_name kind
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      # An output port: the stage puts no cell in front of a port
      set port [get_ports $pin_name]
      lappend short [list $pin_name $kind [get_property $port slack_min] [get_property $port slack_max] [get_property $port slack_max]]
      continue
    }
    if {[get_property $pin slack_min] >= $hold_margin} continue
    set setup_start [get_property $pin slack_max]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set chain 0
    while {[get_property $pin slack_min] < $hold_margin && $chain < $chain_limit} {
      puts "ECO hold: delay cell eco_hold_$index in front of $pin_name"
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
        -location $location -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      # The tool may extend the names given, so the new cell is found as
      # the driver of the pin's net.
      set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set name [get_full_name $inst]
      incr index
      incr chain
      incr added_cells
      # The quickest cell that reaches the target, or the slowest that
      # setup allows
      set kept [lindex $delay_cells 0]
      foreach cell $delay_cells {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        if {[get_property $pin slack_max] < $setup_floor} break
        set kept $cell
        if {[get_property $pin slack_min] >= $hold_margin} break
      }
      replace_cell $inst [lindex [get_lib_cells */$kept] 0]
      if {[get_property $pin slack_max] < $setup_floor} {
        # Not even the quickest cell fits: the pin goes back to its net,
        # which is routed again, since the insertion may have taken its
        # wires.
        set net_in [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        set net_out [get_nets -of_objects $pin]
        disconnect_pin $net_out $pin
        connect_pin $net_in $pin
        delete_instance $inst
        delete_net $net_out
        lappend reroute_nets [get_full_name $net_in]
        incr added_cells -1
        break
      }
      lappend buffered [list $pin_name $name $kept]
    }
    if {[get_property $pin slack_min] < $hold_margin} {
      lappend short [list $pin_name $kind [get_property $pin slack_min] [get_property $pin slack_max] $setup_start]
    }
  }
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  place_new_cells $locked
}
foreach entry $buffered {
  lassign $entry pin_name name cell
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "ECO hold cell %s %s at (%.3f, %.3f) for %s" $name $cell \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin_name]
}
foreach entry $short {
  lassign $entry pin_name kind hold setup setup_start
  puts [format "ECO hold short %s (%s): hold %.2f ps, setup %.1f ps (%.1f before)" $pin_name $kind $hold $setup $setup_start]
}
utl::info FLW 911 "ECO hold: $added_cells delay cells in front of [llength [lsort -unique [lmap entry $buffered {lindex $entry 0}]]] pins, [llength $short] endpoints short of the target before routing."
set setup_swaps 0
set slew_swaps 0

source [file join [file dirname [info script]] eco_end.tcl]

set rows_after [hold_endpoints $hold_goal]
kind_table "endpoints under $hold_goal ps after the ECO, on the new extraction" $rows_after
foreach row $rows_after {
  lassign $row pin kind hold setup
  puts [format "ECO hold left %s (%s): hold %.2f ps, setup %.1f ps" $pin $kind $hold $setup]
}
