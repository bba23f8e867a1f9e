ECO stage on the routed database
================================

``make eco FLOW_VARIANT=V`` runs flow/eco.tcl on the routed database of
``V`` and writes variant ``V_eco``, whose ``5_route.odb`` and
``5_route.sdc`` the final stage and sign-off then read. The stage works in
this order:

- It reads ``5_route.odb``, extracts it with the platform's OpenRCX rules,
  reads the SPEF for both corners and reports the figures before any change.
- Setup is repaired by the stage's own swaps: each cell on a path under
  the setup target (8 ps since c5d8f7f, 2 ps before) is made one flavour
  faster at a time (R to L to SL), by its twin on the same layout, the cell
  with the most hold slack first. A swap is kept only when the endpoint's
  setup slack improves, no hold slack at the cell falls below the hold
  target (or below where it was) and the SLVT share stays under 28%.
  Until c5d8f7f this was ``repair_timing -setup -sequence vt_swap``; see
  the section on the FLW-0907 stop below.
- Hold misses are repaired by swapping cells on the failing data path to
  the next slower flavour (SL to L to R), the cell with the most setup
  slack first. A swap is kept only when the endpoint's hold slack improves
  and the block's worst setup slack stays at the setup target (or where
  it was, if lower). Only if hold still fails after that pass does a
  second pass let swaps spend setup slack down to zero.
- Each net with slew misses gets its driver swapped to the next faster
  flavour while the SLVT share stays under 28% and the driver's hold slack
  stays within the margin.
- What the swaps leave can be buffered: one buffer at the centre of the
  failing loads of each slew net when no more than ``ECO_SLEW_BUFFERS``
  nets are left, and up to ``ECO_HOLD_BUFFERS`` delay buffers for hold.
  Fillers are then removed, the unchanged cells locked and the new cells
  legalized. Both settings are 0 by default, for the reason given below.
- Only the nets whose pins changed or moved are routed again (see below).
  With swaps alone nothing is routed, since ASAP7 draws the R, L and SL
  flavours of a cell on one layout.
- It writes the database and the SDC, extracts again and prints the
  figures after the change, the swaps, the buffers, the rerouted nets, the
  router's markers, the time and the peak memory.
- It stops with an error if the wires of any net that it did not send to
  the router changed (FLW-0907, naming up to 20 of them), or if setup or
  hold is still negative at either corner afterwards (FLW-0908).

The procedures and steps that the stages share are in flow/eco_start.tcl
(loading, timing before, snapshot, swaps) and flow/eco_end.tcl (changes,
routing of the changed nets, wire check, writing, timing after).

Why the r4 trial routed the whole block
---------------------------------------

The first trial on ``r4`` added 204 hold buffers and sent 764 nets to the
router, which then worked on the whole die:

.. code-block:: text

   [INFO FLW-0901] ECO: 364 cells added, 9 resized, 0 removed, 764 nets to reroute.
   [INFO DRT-0267] cpu time = 01:07:33, elapsed time = 00:16:54, memory = 8295.09 (MB), peak = 8368.38 (MB)
   [INFO DRT-0157] Number of guides:     1505991
   [INFO DRT-0184] Done with 643347 vertical wires in 11 frboxes and 502069 horizontal wires in 6 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:06:04, memory = 28695.36 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:13:27, memory = 36206.00 (MB).

The full route of ``r4`` read 1,504,330 guides. The routed database keeps
the global router's guides for every net (179,763 nets carry them in
``r4/5_route.odb``), and ``global_route -end_incremental`` adds new ones
only for the changed nets. The detailed router reads the guides of every
net, assigns tracks to all of them (1.15 million wires, as in a full
route), and runs its first iteration over every tile of the die. Nets that
still have wires are left alone only in the first three iterations (the
router's source, and the OpenROAD issue "New Incremental Routing broke
detailed routing"), but every tile's worker still loads all the wires
under it, and memory grew as in a full route. Pin access, 17 minutes at
four threads, also covered every instance.

Routing only the changed nets
-----------------------------

We tried three ways on ``r4``, each with two or three buffers
(``BUFx2``) put in front of flop inputs and the rest of the design
locked, at four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - guides
     - pin access
     - track assignment
     - first iteration
   * - A, guides of the changed nets only, ``-no_pin_access``
     - 40
     - skipped
     - not reached
     - crash in ``GuideProcessor::coverPins``: the new cells have no access points
   * - B, guides of the changed nets only
     - 40
     - 15 min 45 s, 5.3 GB
     - 33 wires
     - whole die, 5.5 to 14.2 GB in three minutes before 10%, stopped
   * - C, as B, gcell grid cut to the nets' guides plus ten gcells
     - 23
     - 16 min 14 s, 5.3 GB
     - 19 wires, one frbox
     - 20% after 2 s, 10.3 GB, stopped by our memory watch at 12 GB

Guides alone cut the track assignment to the changed nets, but the first
iteration still covers every gcell of the grid. With the grid cut down to
a window around the changed nets, the first iteration covered only that
window. The stage therefore routes the changed nets in clusters whose
guide boxes, widened by ten gcells, meet: for each cluster the grid is set
to the cluster's box, the other changed nets lose their guides for that
route, and both are given back afterwards. Pin access runs once for all
clusters, and each route then takes ``-no_pin_access``.

Then the routing of two slew buffers on ``r4`` with this scheme
(``ECO_SLEW_BUFFERS=4``) gave one cluster:

.. code-block:: text

   [INFO FLW-0905] ECO: 2 slew buffers, 0 slew pins left.
   [INFO FLW-0901] ECO: 173 flavour swaps, 2 cells added, 0 moved or resized, 0 removed, 4 nets to reroute.
   [INFO DRT-0267] cpu time = 01:06:29, elapsed time = 00:16:38, memory = 8535.13 (MB), peak = 8602.98 (MB)
   [INFO FLW-0904] ECO: cluster 0, 4 nets, window of 155 x 34 gcells.
   [INFO DRT-0157] Number of guides:     41
   [INFO DRT-0184] Done with 23 vertical wires in 4 frboxes and 16 horizontal wires in 1 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.

The first iteration then grew from 9.8 GB to 20.5 GB in six seconds at
four threads, and from 9.8 GB to 16.9 GB in two minutes at one thread,
without reaching its first 10%. Both runs were stopped, to keep the machine
for run ``r5``. So the window bounds the router's area, its guides and its
track assignment, but not yet its memory, and no buffered ECO has been
routed to the end. Buffers are therefore off by default
(``ECO_HOLD_BUFFERS`` and ``ECO_SLEW_BUFFERS`` are 0); with them off, the
stage changes no wire.

One more trap: after ``read_db`` the global router's callbacks see every
master swap, and ``repair_timing`` crashed in
``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster`` until the
stage opened ``global_route -start_incremental`` before the first change.

Hold margin
-----------

Sign-off of ``r4`` read -35.70 ps of setup at SS and -1.44 ps of hold at FF.
The stage's own extraction, before any change, read the same -35.7 ps and
-1.4 ps, and the timer on the
flow's ``6_final.spef`` read -35.70 ps and -1.44 ps. The ECO therefore
times what sign-off times, and its hold margin only has to cover the
rounding of the reports, so we take 1 ps. The flow repairs hold to 10 ps on
estimated wires after global routing, and extraction still found one miss
of 1.4 ps there.

Run r4_eco
----------

``make eco FLOW_VARIANT=r4 NUM_CORES=4 ECO_ROUTE_THREADS=4`` on
``r4/5_route.odb``, with the defaults above, took 10 minutes at a peak of
8.8 GB:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   final | 0 | 174 | 0 | 0 | 0 | +0.0% | 2.204 | -37394.2 | 0.0 | 0 | g_reduce\[1\].u_lane/lever\[2\]\[14\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 174 instances: 0 up, 0 up match, 0 down, 174 VT
   [INFO FLW-0902] ECO: 1 hold swaps kept of 1 tried on 1 endpoints.
   [INFO FLW-0903] ECO: 2 slew swaps kept for 3 drivers.
   [INFO FLW-0901] ECO: 177 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.

.. list-table::
   :header-rows: 1

   * - figure (extracted, ECO's own timer)
     - before
     - after
   * - setup WNS / TNS at SS (ps)
     - -35.7 / -1,298.8
     - 0.0 / 0.0 (worst slack +7.7)
   * - setup WNS at FF (ps)
     - 0.0
     - 0.0
   * - hold WNS at SS (ps)
     - 0.0
     - 0.0
   * - hold WNS / TNS at FF (ps)
     - -1.4 / -1.4
     - 0.0 / 0.0 (worst slack +2.0)
   * - pins over the slew limit, both corners
     - 95
     - 47
   * - capacitance misses
     - 0
     - 0
   * - SLVT share of standard cells
     - 3.0%
     - 3.1%
   * - cells swapped / added / moved
     - 0 / 0 / 0
     - 177 / 0 / 0
   * - nets rerouted
     - 0
     - 0

Of the 177 swaps, 111 went from R to SL and 64 from L to SL (setup and
slew), one from R to L, and one, ``u_store_mom/u_bank_hi/place37275``
on the path into the SRAM's ``ce_in``, from L to R for the hold miss. No wire
changed. The 47 slew pins left lie on two nets whose drivers the swaps could
not help. They need the buffered route above.

Sign-off of the ECO variant
---------------------------

``make orfs-finish FLOW_VARIANT=r4_eco`` (4 threads, 12 minutes) and then
``signoff run signoff/rbi.toml -D variant=r4_eco --only slack,electrical``
judged the swapped layout in both modes:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 901 s
           fail pending/*: nothing fails under the pending row rbi:slack: remove the row
   figures: period_ns=0.943 setup_slack_ns=0.007684 hold_slack_ns=0.001951
   OPEN  electrical   7 of 13 items passed, 899 s
           fail slew/func/SS: 12 pins over; worst g_rebuild[0].u_lane/_09304_/B 0.3234 ns (at most 0.32)
           fail slew/func/FF: 47 pins over; worst g_rebuild[0].u_lane/_09304_/B 0.3377 ns (at most 0.32)

Setup (+7.7 ps) and hold (+1.95 ps) are met at every corner of both modes;
the slack check failed only because its pending row no longer applied.
Slew is left on 12 pins at SS and 47 at FF, on the two nets named above.

Not done
--------

- No buffered ECO was routed to the end (see above). Pin access alone
  takes 16 minutes at four threads on this block, since the router offers
  no pin access for single cells.
- The stage's extraction is kept in the written database, which grew from
  293 MB to 380 MB. (Mended for ``r5c_eco``: see the last section.)

Run r5: hold through the launching register
-------------------------------------------

On ``r5``'s routed database the stage met setup (+7.7 ps) and mended the
one slew pin, but left hold at FF at -2.4 ps ("0 hold swaps tried on 4
endpoints"). The failing path, read with ``report_checks -path_delay min
-corner fast`` on the stage's database and SPEF, runs from
``u_store_mom/enable_high$_SDFF_PP0_`` (SDFHx1, L) through a hold buffer
(HB4xp67, R) and an inverter (INVx1, R) into ``u_store_mom/u_bank_hi/u_macro``
pin ``ce_in``, whose Liberty asks 50 ps of hold:

.. code-block:: text

   301.3 ^ u_store_mom/enable_high$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   339.3 ^ u_store_mom/enable_high$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   380.2 ^ u_store_mom/hold42314/Y (HB4xp67_ASAP7_75t_R)
   397.9 v u_store_mom/_0571_/Y (INVx1_ASAP7_75t_R)
   398.5   data arrival time
   340.9 ^ u_store_mom/u_bank_hi/u_macro/clk (through u_bank_hi/u_gate/u_cell)
    10.0   clock uncertainty
    50.0   library hold time
   400.9   data required time
    -2.4   slack (VIOLATED)

Both data cells were already in the slowest flavour, and the stage never
offered the launching register. It now does, last, and keeps the swap only
if the register's own data-pin hold stays met as well as setup. On ``r5``
the stage swapped ``u_store_mom/enable_high`` and ``u_kick/out_body[6]``
from L to R, and hold at FF went from -2.4 to +1.1 ps with setup unchanged
(+7.7 ps) and nothing rerouted (variant ``r5b_eco``).

Run r5b: the stage's extraction reordered the routed wires
----------------------------------------------------------

The sign-off of ``r5b_eco`` failed in ``lvs``:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 593 s
           fail gds/wires: 43 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 3.123 um, on M2 at 56.994 3.393 um, on M2 at 60.996 3.591 um, on M2 at 9.114 15.543 um, on M2 at 132.816 23.337 um and 38 more

KLayout's stream-out of ``r5b_eco`` warned 46 times "Joining path (or
parts of it) because of short-edged begin or end segments" on M2; that of
``r4`` gave none, and that of ``r4_eco`` 54. The first listed shape belongs
to ``g_reduce[1].u_lane/...sum_n[45]``. In ``r5``'s routed database its
wire is the router's pieces, with an M2 patch on the via:

.. code-block:: text

   + ROUTED M2 ( 56997 3123 0 ) ( 57000 * )
   NEW M2 ( 57000 3123 ) ( 58941 * )
   ...
   NEW M2 ( 58941 3285 ) RECT ( -23 -9 0 9 )  ;

After the ECO stage it was one ordered path with a 3 nm end segment and no
patch:

.. code-block:: text

   + ROUTED M1 ( 58941 3285 ) VIA12 VIA23 ( * 3123 ) VIA23 ( 57000 * ) ( 56997 * 0 ) ;

The stage had extracted the database before writing it, and OpenRCX
orders each net's wire as it extracts. A test on ``r5``'s routed database
(read, count each net's wire entries, extract, count again) found the
encoding of 180,222 of 180,691 nets changed, 56 entries to 10 on the
first. The stage now reads the SPEF of a separate extraction run
(``flow/eco_extract.tcl``) and extracts only after writing, and it stops
with an error if any net that it did not reroute has a different entry
count when it writes. The same count, taken before and after an
extraction, is what found the 180,222 changed nets above. The earlier
comparison of wire lengths had compared pointer names, since
``dbWire getLength`` comes back to Tcl as a pointer.

On ``r5`` the new stage (variant ``r5c_eco``, 593 s, 9.1 GB) made the same
three swaps with the same slacks, changed no wire, and wrote a database of
300 MB, as routed (``r5b_eco``'s was 390 MB).

The FLW-0907 stop on another machine
------------------------------------

``make signoff`` from a clean clone of 03635b5 on another machine of this
project's kind stopped in the ECO stage (run table; run record Route
spread for its route):

.. code-block:: text

   ECO swap u_pos_out/place38938 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
   ECO swap u_store_mom/enable_high$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   ECO swap place34235 BUFx4_ASAP7_75t_SL -> BUFx4_ASAP7_75t_L
   [INFO FLW-0901] ECO: 3 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.
   [ERROR FLW-0907] ECO: the wires of 2 nets changed although no net was rerouted.

The first swap came from ``repair_timing -setup`` (setup -0.842 to
+4.485 ps), the other two from the hold loop. No earlier release needed a
setup swap after routing, so that path had not run since the wire check
was added.

Reproduced here on the clean clone's route (variant ``t_setup10``, the
stage of 145601e with a setup target of 10 ps so that the repair had to
act): ``repair_timing`` reported three threshold-voltage moves and the
wire check failed:

.. code-block:: text

   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   ECO swap u_rotate/_34487_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_SL
   ECO swap u_rotate/_34695_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_SL
   ECO swap u_store_mom/enable_high$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   [INFO FLW-0901] ECO: 3 flavour swaps, 0 cells added, 1 moved or resized, 0 removed, 2 nets to reroute.
   ECO wire changed u_rotate/net28351: 1331 -> none entries
   ...
   [ERROR FLW-0907] ECO: the wires of 11 nets changed although no net was rerouted.

A session that stopped right after ``repair_timing`` (the stage's loading,
then the repair, then a comparison of every cell and every net's wires)
showed two causes:

- The move is not confined to twins on one layout: it took the hold
  buffer ``hold45773`` from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL,
  another cell with another footprint (the "1 moved or resized").
- Every net at each of the three cells it changed lost its wires (13 nets,
  each from its routed entry count to none: the 11 above, plus
  ``site_data[91]`` and ``net45769`` at the hold buffer). The hold loop's
  ``replace_cell``, which swaps masters the same way, had left the wires
  alone in every run. So ``repair_timing``, run as the stage runs it (with
  the global router's incremental session open), took the wires of the
  nets at each cell that it changed, and the stage's check was right to
  stop. Whether the resizer or the router's session destroys them was not
  separated.

The fix is at the cause: the stage no longer calls ``repair_timing`` for
setup, but swaps twins itself with ``replace_cell`` (section above). The
wire check stays, and now fails whenever a net that the stage did not send
to the router changes, rerouting or not; ``t_setup10`` is the run where it
was seen to fail on a database whose wires had really changed. With the
fix (variants ``t_fix_base`` and ``t_fix_r5``, run record Route spread)
the setup swaps ran to the end on both routes with no wire changed.

The closure check (FLW-0908) was seen to fail once on a bad input: the
stage on the clean clone's route with a hold target of -100 ps (variant
``t_closure_fail``, ``ECO_HOLD_MARGIN=-100``), so that no hold swap was
tried, stopped after writing with

.. code-block:: text

   [ERROR FLW-0908] ECO: hold slack at the fast corner is still negative (-2.6 ps).

