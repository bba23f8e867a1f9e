Closure by class of violation
=============================

Run ``r4`` was the first full sign-off (SIGNOFF FAIL). We sorted its
misses by class, fixed each at its cause and put every fix into run ``r5``,
which starts from synthesis with the RTL of 4c9d637. ``r5`` was judged on
the flow's own estimates after the tree and after global routing, then
routed; ``r5c_eco``, its routed database after the ECO stage, gave SIGNOFF
PASS (runs/release.rst). The last column ends with that sign-off's figure.
``r4_eco`` is ``r4``'s routed database after the ECO stage, signed off for
slack and slew only (runs/eco.rst).

.. list-table::
   :header-rows: 1

   * - class
     - ``r4`` (sign-off)
     - fix
     - after
   * - setup at SS
     - -35.7 ps on 87 endpoints, from ``u_site_in/read_pointer[2]`` into
       the reduce lanes' lever registers
     - a read-pointer copy for each 8-bit slice of the FIFO head (RTL);
       setup margin 20 ps at global route; Vt swaps in the ECO stage
     - ``r5`` after the tree: -0.3 ps on 1 endpoint, and the site input's
       worst path +3.0 ps; ``r5`` routed and extracted, before the ECO:
       +7.7 ps; ``r4_eco``: +7.7 ps; ``r5c_eco`` sign-off: +7.7 ps at SS
   * - estimates against extraction
     - the repair saw -2.4 ps and 0 slew pins; extraction gave -35.7 ps and
       82 pins
     - slew margin 40%, slew repair after timing repair (runs/estimates.rst)
     - ``r5`` at global route: setup +14.1 ps on estimates; routed and
       extracted: +7.7 ps, 1 slew pin (321.9 ps); sign-off read the same
       +7.7 ps
   * - slew at SS
     - 82 pins over 320 ps, worst 389 ps
     - as above, and driver swaps in the ECO stage
     - ``r4_eco``: 12 pins at SS, 47 at FF (two nets); ``r5`` routed,
       before the ECO: 1 pin at 321.9 ps; ``r5c_eco`` sign-off: 0 pins at
       every corner, worst 278.6 ps
   * - clock-pin slew at TT
     - 93.6 ps on 34 pins; six SRAMs on one leaf's input net
     - a clock gate for each SRAM at its pin; leaves cut into groups of at
       most 50 um (runs/clock_tree.rst)
     - ``r5`` after the tree: 41.5 ps, none over 60 ps; ``r5c_eco``
       sign-off: 45.6 ps, none over; port skew 42.8 ps at FF (limit
       47.15 ps)
   * - hold at FF
     - -1.4 ps on ``u_store_mom/u_bank_hi/u_macro/ce_in``
     - hold swaps in the ECO stage, margin 1 ps on extracted wires
     - ``r4_eco``: +1.95 ps in both modes; ``r5`` routed, before the ECO:
       -2.4 ps on the same chip enable; after the ECO, whose hold loop now
       also offers the launching register: +1.1 ps (``r5c_eco`` sign-off,
       both modes)
   * - static IR drop
     - 4.6% VDD, 7.4% VSS (old grid)
     - the grid of 67a678b
     - 1.37% and 2.43% on ``r2``'s layout; ``r5c_eco`` sign-off: VDD
       0.70%, VSS 1.19% (39.1 mW on the workload, against 66.8 mW in
       ``r4``)
   * - routing
     - one M4 spacing marker at the type macro's corner
     - a 2.16 um gap in the constants column
     - ``r5``: 0 router violations (runs/routing.rst); ``r5c_eco``
       sign-off: routing, drc and lvs pass
   * - ECO stage
     - rerouted the whole die (1.5 M guides read), stopped
     - swaps in place, no routing unless buffers are allowed
     - ``r4_eco``: 177 swaps, 0 nets rerouted, 10 minutes; ``r5c_eco``:
       3 swaps, 0 nets rerouted, wires as routed (runs/eco.rst)
   * - router memory
     - 48.9 GB peak on a 48 GB machine, swap file made by hand
     - cause found (finished workers held per batch); memory-and-swap
       check before routing, swap file added as root
     - runs/router_memory.rst
   * - mutants
     - three survivors
     - one killed by a directed body; two shown equivalent in the bench
     - 29 of 30 killed, 1 proved equivalent by sign-off

After global routing and its repair (slew margin 40%, setup margin
20 ps, slew repaired again after timing repair), the flow's report of
``r5`` reads setup +14.1 ps with no negative endpoint, hold met with its
10 ps margin (714 hold buffers) and no overflow:

.. code-block:: text

   repair_design -verbose -slew_margin 40           (729 slew violations found, 679 s)
   final | 2 | 3694 | 201 | 1 | 251 | +0.1% | 14.087 | -39424.6 | 0.0 | 20 | (setup)
   final | 0 |  714 |   0 | +0.2% | 10.003 | 0.000 | (hold)
   repair_design -verbose -slew_margin 40           (7 slew violations found, grt_post.tcl)
   Total          6388153       1656735           25.93%             0 /  0 /  0

``make path-groups`` on the same database (global-route parasitics, SS):

.. code-block:: text

   group                 slack ps  worst path
   engine loop               19.0  u_rotate/u_series/square_held[30]$_DFF_P_/QN -> u_rotate/u_series/cosine_final_held[48]$_DFF_P_/D
   frame                     19.6  u_frame/sum_carry[0]$_DFFE_PP_/QN -> u_frame/sum_entry[4][31]$_DFFE_PP_/D
   kick                      19.8  u_kick/u_multiplier.u_product.first_rows_held[58]$_DFF_P_/QN -> ...total[59]$_DFF_P_/D
   reduce lanes              19.3  u_seq/body_sites[0]$_DFFE_PP_/QN -> g_reduce[1].u_gate/u_cell/ENA
   rebuild lanes             17.3  g_rebuild[0].u_lane/second_entry[0][5]$_DFFE_PP_/QN -> ...first_rows_held[22]$_DFFE_PP_/D
   site input                11.0  site_data[91] -> u_site_in/input_record[91]$_DFF_P_/D
   output                    14.7  u_pos_out/read_pointer[2]$_SDFFE_PP0P_/QN -> u_pos_out/pos_data[106]$_DFFE_PP_/D
   registers and APB         44.8  u_regs/access_half$_DFFE_PP_/QN -> u_regs/rsp_rdata[18]$_DFFE_PP_/D
   SRAM reads               222.1  u_store_pos/u_bank_lo/u_macro/rd_out[50] -> u_regs/rsp_rdata[18]$_DFFE_PP_/D
   SRAM writes              388.2  u_store_pos/address[1]$_DFF_P_/QN -> u_store_pos/u_bank_hi/u_macro/addr_in[1]

Every unit stands at or near the repair's 20 ps target; the worst is a
``site_data`` input against its 425 ps budget (+11.0 ps). Whether the
margin covers the gap to extraction is for the routed run to show.

The next groups of setup paths in ``r5`` after the tree (``make
path-groups``, placement parasitics with the tree's M5 clock estimate, SS):

.. code-block:: text

   group                 slack ps  worst path
   engine loop               -2.9  u_rotate/sine_digits[30]$_DFFE_PP_/QN -> u_rotate/g_update[1].saved_held[176]$_DFF_P_/D
   frame                      1.4  u_frame/second_operand[7]$_DFFE_PP_/QN -> u_frame/u_multiplier.u_product.first_rows_held[28]$_DFFE_PP_/D
   kick                      -0.3  u_kick/operand[15]$_DFF_P_/QN -> u_kick/u_multiplier.u_product.first_rows_held[24]$_DFF_P_/D
   reduce lanes              -3.6  g_reduce[0].u_lane/round_carry[1]$_DFF_P_/QN -> g_reduce[0].u_lane/torque_low[2][23]$_SDFFCE_PN0P_/D
   lane sum                  -2.8  g_reduce[0].u_lane/force_low[1][2]$_SDFFCE_PN0P_/QN -> u_reduce_sum/force_low[1][19]$_DFF_P_/D
   rebuild lanes              0.1  g_rebuild[0].u_lane/second_entry[0][3]$_DFFE_PP_/QN -> ...first_rows_held[13]$_DFFE_PP_/D
   site input                 3.0  u_seq/body_sites[0]$_DFFE_PP_/QN -> u_site_in/_8845_/ENA
   SRAM reads               250.7  u_store_pos/u_bank_lo/u_macro/rd_out[23] -> u_regs/rsp_rdata[23]$_DFFE_PP_/D
   SRAM writes              377.4  u_store_pos/address[0]$_DFF_P_/QN -> u_store_pos/u_bank_hi/u_macro/addr_in[0]

The read pointer no longer sets the worst paths; the engine loop, the
multiplier rows of the kick and the reduce lanes' rounding now lead, each
within a few ps, which the repair after global routing and the ECO stage
are for.
