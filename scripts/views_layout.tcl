source $::env(SCRIPTS_DIR)/util.tcl

source [file join [file dirname [file normalize [info script]]] views_step.tcl]

set views $::env(VIEWS_DIR)
set ::step_start [clock milliseconds]

# DESIGN
# Any corner's Liberty serves here, since it only tells logic cells from
# physical ones.
suppress_message STA 1212
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
report_step load

# NETLISTS
write_verilog -remove_cells [find_physical_only_masters] $views/netlist/rbi.v
write_verilog -include_pwr_gnd $views/netlist/rbi_physical.v
report_step netlists

# LEF ABSTRACT
# Every occupied layer is obstructed in full here. scripts/lef_abstract.py
# then opens the M7 stripes.
write_abstract_lef -bloat_occupied_layers $views/lef/rbi_unshaped.lef
report_step lef

# M7 STRIPES
# The reservation is kept in the database as M7 obstructions over the die's
# full height (flow/reserve_m7.tcl).
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stripes [open $views/lef/m7_stripes.txt w]
puts $stripes [format "die %.4f %.4f %.4f %.4f" \
  [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
  [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} continue
  puts $stripes [format "stripe %.4f %.4f %.4f %.4f" \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  incr count
}
close $stripes
if {!$count} {
  utl::error FLW 581 "No M7 stripe over the full height in [file tail $::env(RESULTS_DIR)]/6_final.odb."
}
puts "M7 stripes: $count"

# PARASITICS
# ASAP7 has one set of extraction rules, so one extraction serves every
# corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/spef/rbi.spef
report_step parasitics
