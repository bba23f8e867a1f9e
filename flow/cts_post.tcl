# Hooks of this flow sit beside this script.
set ::rbi_hooks [file dirname [file normalize [info script]]]

# CLOCK LEAVES NEAR THEIR REGISTERS
source [file join $::rbi_hooks clock_split.tcl]

# CLOCK LEAF BALANCING
# Delay cells in front of early leaf drivers (flow/clock_balance.tcl).
source [file join $::rbi_hooks clock_balance.tcl]

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so the port delays count from
# the mean clock arrival at the registers. Timing is then repaired: setup
# first, then hold with the kit's delay cells allowed, which the platform's
# list of cells not to use otherwise bars with the other fractional drives.
set ::clock_tree_built 1
read_sdc $::env(RBI_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
global_connect
