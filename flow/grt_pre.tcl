# SLEW MARGIN FOR THE REPAIR AFTER GLOBAL ROUTING
# The repair after global routing works on estimated wires. In run r1,
# sign-off then found 21 pins over the 320 ps slew limit at SS on the
# extracted layout, 19 of them by under 35 ps (11%), one by 110 ps. The
# repair here keeps 20% below the limit.
set ::env(SLEW_MARGIN) 20
