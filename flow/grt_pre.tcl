# REPAIR MARGINS AFTER GLOBAL ROUTING
# The repair after global routing works on estimated wires. On run r4 the
# extracted slews at the failing pins were 1.31 to 1.59 times the estimates,
# and the lowest estimate among them was 202 ps, 37% under the 320 ps limit,
# so the repair keeps 40% below it. The per-layer estimates are not changed:
# extracted C and R came out 0.89 and 0.87 of them on average (runs,
# estimates against extraction).
set ::env(SLEW_MARGIN) 40

# Setup slack on r4's failing paths was 18 ps worse after extraction at the
# median, most of it on one 95-load select net that the RTL no longer has.
set ::env(SETUP_SLACK_MARGIN) 20

# Hold slack was 3.8 ps worse after extraction at the median of the 200
# worst endpoints and 7.2 ps at the 90th percentile, so the flow's 10 ps
# margin stays. The one outlier (20 ps, at an SRAM chip enable) is left to
# the ECO stage, which repairs on extracted wires.
