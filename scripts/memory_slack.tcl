# SRAM READ SLACK
# Run by make through the flow's own environment on the routed database
# named by MEMORY_SLACK_ODB, with the parasitics of MEMORY_SLACK_SPEF. Gives,
# for each macro, the worst setup and hold slack of the paths that start at
# its read data, split into the engine's reads and the register file's APB
# reads through the bank select, in the functional mode at both corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEMORY_SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(RBI_CONSTRAINTS)/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MEMORY_SLACK_SPEF)
}

proc worst {from to corner min_max} {
  set paths [find_timing_paths -from $from -to $to -path_delay $min_max -corner $corner -group_path_count 1]
  if {![llength $paths]} { return "no path" }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {![llength $macros]} { utl::error FLW 560 "No SRAM macro in the database." }

set apb_ends {}
set engine_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_regs/* [get_full_name $pin]]} { lappend apb_ends $pin } else { lappend engine_ends $pin }
}

puts [format "%-32s %-6s %-12s %-12s %-12s %-12s" macro corner "read setup" "read hold" "APB setup" "APB hold"]
foreach name [lsort $macros] {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach corner {slow fast} {
    puts [format "%-32s %-6s %-12s %-12s %-12s %-12s" $name $corner \
      [worst $outputs $engine_ends $corner max] [worst $outputs $engine_ends $corner min] \
      [worst $outputs $apb_ends $corner max] [worst $outputs $apb_ends $corner min]]
  }
}
puts "Memory slack: done"
