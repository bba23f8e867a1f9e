# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails on M1 and M2 are tapped by M5 straps, a VSS-VDD pair every
# 2.7 um, so no cell is more than 1.35 um of rail from a tap; M5 carried 6%
# of the signal wiring at global route in runs r2 and r4. M6 straps run
# east-west in VSS-VDD pairs every 5.4 um. M8 runs the same way, so each M8
# strap lies exactly over the M6 strap of its own net, and the via stacks
# through M7 (flow/pdn_stacks.tcl) join them. M8 straps alternate VSS and
# VDD over every M6 pair, so every second M6 strap of each net has stacks.
# The trials behind each choice are in the run notes, Power grid trials.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# pdngen allows 2.0 um at most on M8 and M9.
set m8_width 2.0
set m8_pitch [expr {2 * $m6_pitch}]
set m8_vss_offset [expr {$m6_offset + $m6_pitch + $m6_width / 2 - $m8_width / 2}]
set m8_vdd_offset [expr {$m8_vss_offset + $m6_pitch + $m6_width + $m6_spacing}]
# M9 carries the block pins: 15 straps of each net, VSS and VDD alternating
# 10.2 um apart across the outline, so that each edge of the block, and the
# macro column at the east edge, lies under straps of both nets. pdngen puts
# the pattern 1 um west of the centred offset computed here: on the outline
# of the freeze the outer straps' centres are 4.7 um and 6.7 um from the
# west and east edges (scripts/power_sources.py holds the first centres).
set m9_width 2.0
set m9_pitch 20.4
set m9_count 15
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set m9_span [expr {($m9_count - 1) * $m9_pitch + $m9_pitch / 2}]
set m9_offset [expr {($die_width - $m9_span) / 2 - $m9_width / 2 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -nets VSS -width $m8_width -pitch $m8_pitch -offset $m8_vss_offset
add_pdn_stripe -grid core -layer M8 -nets VDD -width $m8_width -pitch $m8_pitch -offset $m8_vdd_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps over each macro take its M4 supply pins up to the core's M6,
# a VSS-VDD pair every 2.16 um, so that each M4 pin stripe is tapped at
# least every 2.16 um.
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
