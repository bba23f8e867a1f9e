# Sign-off of the hold margin ECO (flow/eco_hold.tcl, make eco-hold) on the
# signed-off database of release 1.2. The block's configuration, with the
# locked limits that it includes, holds unchanged: modes, macros, crossings,
# allowances and files (variant base_eco_hold: signoff run
# signoff/rbi_hold.toml -D variant=base_eco_hold).
include = "signoff/rbi.toml"

[vars]
start = "base_eco"             # the flow variant of the signed-off database the ECO starts from

# What the ECO may not change against that database: the logic apart from
# delay cells and swaps, the place of every cell it had, the clock tree,
# the pins and the outline. Nothing is excepted: on release 1.2's database
# the stage added no cell, so no filler moved. (A run that adds delay cells
# takes fillers out to free their sites; such a database would need them
# excepted, and the check fails on an exception that matches nothing.)
[frozen]
start = "build/flow/results/asap7/rbi/$start/6_final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]

# The margin that the block carries for a top that times it flat (hold
# 4 to 6 ps worse inside a block than alone, 'signoff help closing', ASAP7
# at 20,000 cells and more), over both modes and every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# No lower than release 1.2's own setup slack (its sign-off, recorded in
# the release commit)
[[goal]]
figure = "setup_slack_ns"
min = 0.011893
