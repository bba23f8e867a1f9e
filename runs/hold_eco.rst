Hold margin ECO
===============

A top that times the tile flat saw hold inside a block 4 to 6 ps worse
than the block alone ('signoff help closing', ASAP7 at 20,000 cells and
more), and release 1.2 signed off with +1.05 ps of hold at FF. This change
gives the block 6 ps of its own hold margin, on top of the
specification's 10 ps of hold uncertainty, as a late change on the
signed-off database: a scripted stage (``make eco-hold``,
flow/eco_hold.tcl) on release 1.2's routed database, writing variant
``base_eco_hold``, then the final stage on it, and a sign-off
configuration of its own (signoff/rbi_hold.toml). Release 1.2's RTL,
constraints, flow settings and hooks are unchanged.

The stage
---------

- It reads release 1.2's routed database with its own extraction (the
  shared start of the ECO stages) and times it at the flow's two corners
  with the flow's SDC, which leaves ``scan_en`` free and so times
  functional and shift paths together.
- It counts every endpoint under 6 ps of hold by kind and writes the
  list to its report folder (``5_5_eco_hold_endpoints.txt``).
- It swaps cells on each failing path one flavour slower (the hold pass
  of the ECO stage, target 6.5 ps), keeping the block's worst setup slack
  at the routed database's own (9.92 ps in the stage's timing).
- Where swaps are not enough, it puts a delay cell in front of the
  capture pin (the quickest of BUFx2 SL, L, R, HB1xp67 L, R, HB2xp67 to
  HB4xp67 R that reaches the target, or the slowest that setup allows; a
  second one behind it if needed), at the pin's place, and legalizes it
  with every other cell locked. The HB cells are ASAP7's delay buffers;
  the platform's list of cells not to use bars them with the other
  fractional drives, and the flow frees them only for hold repair, as
  after the clock tree.
- It routes only the nets of new cells (incremental global route, then a
  detailed route of those nets in windows), fails if the wires of any
  other net changed (FLW-0907), extracts again and lists what is left
  under 6 ps.

Endpoints under 6 ps on release 1.2's database
----------------------------------------------

From the stage's own timing of release 1.2's routed database
(``base_eco_hold``'s log; the slack is the worst over the slow and fast
corners, for hold the fast one, for setup the slow one):

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - worst hold (ps)
     - least setup slack among them (ps)
   * - between units (register to register)
     - 13
     - 1.05 (``u_seq/engine_orientation[80]`` to
       ``u_rotate/entry_q[80]``)
     - 101.9
   * - inside a unit (register to register)
     - 1
     - 1.20 (``u_seq/reduce_sites[0]``)
     - 567.4
   * - scan shift
     - 7
     - 3.98 (``u_reduce_sum/out_torque[6]`` scan input)
     - 737.2
   * - SRAM pins
     - 0
     -
     -
   * - ports
     - 0
     -
     -

Every one of the 21 has at least 101.9 ps of setup slack, so swaps of the
launching register were tried first, and they were enough.

Run base_eco_hold (release 1.3's database)
------------------------------------------

``make eco-hold FLOW_VARIANT=base_eco`` (4 threads, 502 s) and ``make
orfs-finish FLOW_VARIANT=base_eco_hold``, at 74f9fb8's stage:

.. code-block:: text

   [INFO FLW-0910] ECO hold: target 6.5 ps, setup floor 9.92 ps.
   [INFO FLW-0902] ECO: 24 hold swaps kept of 24 tried on 29 endpoints.
   [INFO FLW-0911] ECO hold: 0 delay cells in front of 0 pins, 0 endpoints short of the target before routing.
   [INFO FLW-0901] ECO: 23 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.
   ECO summary
     swaps 23 (setup 0, hold 24, slew 0), cells added 0, moved or resized 0, removed 0
     nets rerouted 0, other nets whose wires changed 0, router violations 0
     corner check worst before TNS before  worst after  TNS after
     slow   setup          9.9        0.0          9.9        0.0
     slow   hold           9.3        0.0          9.3        0.0
     fast   setup        237.2        0.0        237.2        0.0
     fast   hold           1.1        0.0          6.6        0.0
   ECO hold table: endpoints under 6.0 ps after the ECO, on the new extraction
     total                         0

The 23 swaps are launching registers (22 SDFHx1 from L to R) and one
buffer, ``place34235``, from SL to R in two steps. No cell was added, so
no net was routed: on this database a swap was enough everywhere, and
the stage's delay cells were not needed.

Its sign-off (first attempt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rbi_hold.toml -D variant=base_eco_hold --out
build/signoff-hold -j 8 --record`` (a0e4b11's configuration, 1 h 3 min
beside other runs):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 688 s
   PASS  slack        36 of 36 items passed, 1620 s
   PASS  routing      6 of 6 items passed, 3782 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail setup_slack_ns: 0.010873 (at least 0.011893)
   SIGNOFF FAIL rbi_hold (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   frozen: logic, placement, clock_tree, pins, outline: 0 changes each
   frozen figures: cells_added 0, cells_removed 0, cells_resized 23, cells_moved 0, nets_rerouted 0
   hold/func/FF   0.006638 ns, u_store_mom/write_data[31]$_DFFE_PP_/QN to u_store_mom/write_data[97]$_DFFE_PP_/SI
   hold/func/TT   0.010785 ns; hold/func/SS 0.009303 ns; hold/shift/FF 0.006638 ns
   setup/func/SS  0.010873 ns, u_seq/body_sites[0]$_DFFE_PP_/QN to g_reduce[1].u_gate/u_cell/ENA
   port skew, slew, drop, power, wire: as release 1.2

The hold goal was met (6.64 ps at FF, both modes), but setup fell from
release 1.2's 11.89 ps to 10.87 ps on a clock-gate enable. The first
version of signoff/rbi_hold.toml also listed ``FILLER_*`` under
``except``; with no cell added, no filler changed, and that run failed
``frozen`` on the unmatched name alone, so the exception was taken out
(a0e4b11) and the sign-off run again. The record that the failed run
wrote was not committed.

Why setup fell
~~~~~~~~~~~~~~

The stage's own timing, loaded as in the stage on release 1.2's
database, gives the path that sign-off names as the worst:

.. code-block:: text

   Startpoint: u_seq/body_sites[0]$_DFFE_PP_
   Endpoint: g_reduce[1].u_gate/u_cell (rising clock gating-check end-point clocked by clk)
     39.39  779.43 v place34235/Y (BUFx4_ASAP7_75t_SL)
     ...
     3.68 1140.56 v g_reduce[1].u_gate/u_cell/ENA (ICGx4_ASAP7_75t_L)
   -43.77 1180.72   library setup time
           40.16   slack (MET)

The stage reads 40.16 ps where release 1.2's sign-off read 11.89 ps,
28.3 ps apart, so its setup floor (9.92 ps, its own worst) let the hold
swap of ``place34235`` (BUFx4 SL to R in two steps) through. Which of the
timers' settings makes the gap (the clock-gating check, the clock
latency to the gate) was not found.

Second attempt
~~~~~~~~~~~~~~

The stage now watches every clock-gate enable (``ICG*`` cells' ``ENA``
pins) and keeps a hold swap only if no enable whose slack in its timing
lies under 41.2 ps (the 28.3 ps gap, plus release 1.2's 11.9 ps, plus
1 ps) loses slack. The rest of the stage is unchanged; endpoints that
swaps cannot then mend get delay cells.

``make eco-hold FLOW_VARIANT=base_eco`` at e87fd7d's stage:

.. code-block:: text

   [INFO FLW-0913] ECO hold: 145 clock-gate enables watched, 2 under 41.2 ps.
   [INFO FLW-0902] ECO: 22 hold swaps kept of 24 tried on 29 endpoints.
   ECO hold cell u_seq/eco_hold_048064 BUFx2_ASAP7_75t_SL at (198.558, 106.650) for u_seq/reduce_sites[0]$_DFFE_PP_/D
   [INFO FLW-0911] ECO hold: 1 delay cells in front of 1 pins, 0 endpoints short of the target before routing.
   [INFO FLW-0901] ECO: 22 flavour swaps, 1 cells added, 0 moved or resized, 0 removed, 2 nets to reroute.
   [INFO FLW-0912] ECO: wires of 180111 untouched nets held apart while the global router ran.
   Took 986 seconds: pin_access
   [INFO FLW-0904] ECO: cluster 0, 74 nets, window of 468 x 181 gcells.
   [ERROR DRT-1231] Pin g_reduce\[0\].u_lane/_10288_/CON does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:07:41, memory = 20350.99 (MB).

The swaps are the first attempt's less ``place34235``, whose swap the
enable watch refused; the endpoint it had served,
``u_seq/reduce_sites[0]`` (inside ``u_seq``, 1.20 ps, 567 ps of setup),
got one BUFx2 SL. Besides that cell's two nets, 72 nets of swapped cells
had no wires after the global router's session (as in ``t_hold10``), so
the route's window covered most of the block. The router reported
DRT-1231 on a pin of an untouched cell, went on, and needed 7 min 41 s
for the first tenth of its first iteration at 20.4 GB; at that pace the
route would not end within this session's time, so it was stopped. No
database, sign-off or views came of it.

Third try, two sessions (not run to the end)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-hold`` now runs the stage twice, each in a session of its
own: swaps alone (``ECO_HOLD_CELLS=0``) into ``V_hold_swaps``, then delay
cells alone (``ECO_HOLD_SWAPS=0``) from there into ``V_hold``. It ran, in a
scratch checkout of 2db5211 with that change, on release 1.2's database:

.. code-block:: text

   swaps session:  [INFO FLW-0902] ECO: 22 hold swaps kept of 24 tried on 29 endpoints.
                   [INFO FLW-0901] ECO: 22 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.
                   nets rerouted 0, other nets whose wires changed 0; fast hold 1.1 -> 1.2 ps, slow setup 9.9 -> 9.9 ps
   cells session:  ECO hold cell u_seq/eco_hold_048064 BUFx2_ASAP7_75t_SL at (198.558, 106.650) for u_seq/reduce_sites[0]$_DFFE_PP_/D
                   [INFO FLW-0901] ECO: 0 flavour swaps, 1 cells added, 0 moved or resized, 0 removed, 2 nets to reroute.
                   [INFO FLW-0912] ECO: wires of 180221 untouched nets held apart while the global router ran.
                   [INFO FLW-0904] ECO: cluster 0, 2 nets, window of 24 x 24 gcells.
                   [ERROR DRT-1231] Pin g_rebuild\[0\].u_lane/label\[5\]$_DFFE_PP_/SE does not have access point

Split this way, no net lost its wires: only the new cell's two nets went
to the router, in a window of 24 x 24 gcells. The router again reported
DRT-1231, on a scan-enable pin of an untouched register far from the
window, went on into its first iteration and grew to 48 GB in about five
minutes without a progress line; it was stopped before memory ran out.

What the next attempt needs:

- DRT-1231: destroy the wires of the nets at the pin that has no access
  point and route them with the changed ones, as 'signoff help closing'
  advises ("40 hold buffers then routed clean in 15 minutes"), and find
  why the router's pin access, run on every cell, leaves that pin without
  one.
- Then the cells session's final stage, ``signoff run
  signoff/rbi_hold.toml`` and release 1.3.

make signoff in the clean clone at a0e4b11
------------------------------------------

From 74f9fb8 to e87fd7d ``make signoff`` ran the hold margin ECO after the
block's sign-off. The clean clone, brought to a0e4b11 with the lock beside
it, ran it from the ECO stage on (2 h 11 min until stopped, ``nice 10``,
beside the runs above):

- ECO stage, final stage, own checks and ``signoff run signoff/rbi.toml
  ... --record``: SIGNOFF PASS, 28 passed. Its routed database
  ``base_eco/5_route.odb`` has the MD5 of release 1.2's (1253aa296b49).
- Hold margin ECO (23 swaps), final stage and memory slack: its
  ``5_route.odb`` has the MD5 of the first attempt's in the project's
  checkout (72b7a09326ba).
- Its ``rbi_hold`` sign-off had passed ``frozen`` when it was stopped, to
  free memory for the second attempt's route: it judged the same database
  as the first attempt, whose sign-off had failed the setup goal.

``make signoff`` now leaves the hold margin ECO out again (``make
signoff-hold`` runs it) until its sign-off passes, so that a clean
checkout's ``make signoff`` signs off as release 1.2's does.

