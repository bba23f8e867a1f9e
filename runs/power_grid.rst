Power grid trials
=================

Run ``r2`` missed the static drop limit of 2.5% per rail: 4.6% on VDD and
7.4% on VSS (sign-off ``ir``, workload activity, 2.5 mW added to each SRAM
macro). These trials find a grid that meets it. Each one rebuilt the supply
grid of ``r2``'s routed database with a trial copy of flow/pdn.tcl and
flow/pdn_stacks.tcl (all VDD and VSS special wires removed, ``pdngen``
again, stacks again), and ran ``signoff run ... --only ir`` on the result.
Signal wires were left as routed, so a trial layout is not legal where a new
strap crosses them; the drop analysis reads only the supply nets, and the
cell powers are ``r2``'s. Each figure is the worst drop over all instance
supply pins, in percent of 0.7 V.

Trials A to C widened the M8 and M9 straps of ``r2`` in place to 4.0 um,
which ``pdngen`` does not allow (2.0 um at most on both layers): they only
measured how much of the drop lay in the top two layers.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
     - worst place
   * - ``r2``
     - flow of 0c66097: M5 straps 0.12 um every 5.4 um, M8 1.6 um over every
       fourth M6 strap of a net, M9 1.6 um, 14 of each net, 21.6 um apart;
       SRAM grid M5 0.12 um every 5.4 um; one feed point a bump
     - 4.62%
     - 7.42%
     - east constants macro (``u_const/u_types``), 51.9 mV on VSS; logic
       33.1 mV on VSS in the channel of the orientation store
   * - A
     - ``r2`` with M8 and M9 widened to 4.0 um
     - 3.84%
     - 5.62%
     - same macro
   * - B
     - ``r2`` with each bump as 11 feed points along 16 um of strap
     - 4.32%
     - 5.71%
     - same macro
   * - C
     - A and B
     - 3.78%
     - 5.61%
     - same macro
   * - g1
     - SRAM grid M5 0.216 um every 2.16 um; M8 and M9 2.0 um
     - 3.72%
     - 6.51%
     - same macro
   * - g2
     - g1 with M8 over every second M6 strap of each net (twice the stacks)
     - 2.61%
     - 5.16%
     - same macro, 36.1 mV on VSS
   * - g3
     - g2 with M9 at 20.4 um, 15 straps of each net, so that a VSS strap
       lies over the east macro column and a VDD strap near the west edge
     - 2.11%
     - 2.73%
     - logic in the orientation store's channel, 19.1 mV on VSS; the east
       macro 17.4 mV
   * - g4
     - g3 with the core M5 straps every 2.7 um
     - 1.37%
     - 2.43%
     - the east constants macro, 17.0 mV on VSS; logic 13.4 mV
   * - g5
     - g3 with the core M5 straps 0.216 um wide, every 5.4 um
     - 1.94%
     - 2.56%
     - logic in the channel, 17.9 mV on VSS

The east macro column stood 22 um east of the last VSS strap on M9, so its
VSS current crossed M8 and M6 sideways; g3's strap pattern puts straps of
both nets over both edges. In the channels between store macros the cells
sit up to 2.7 um of thin M2 rail from the nearest M5 tap; g4 halves that.
M5 carried 6% of the signal wiring at global route in runs ``r2`` and
``r4``, so the extra M5 straps cost little routing.

Adopted: g4, in flow/pdn.tcl, with the feed points of the new M9 straps from
scripts/power_sources.py in signoff/rbi.toml. The bump model (one feed point
at each bump's centre) stays as it was: trial B shows how much the drop
depends on it.

The trials g3 to g5 had their M9 pattern 0.8 um east of the adopted
script's, which computes the offset from the outline (VSS straps from
4.7 um, against 5.5 um in the trials).

A clean clone of 2e16315 ran ``make global-place``, ``make
check-floorplan`` and ``make early`` with the adopted grid: pdngen built it
(2,562 via stacks from M6 to M8), and the floorplan check and the early
sign-off items (placement, exceptions, constrained, sdc) passed.

Not done: the grid of g4 has not been through detailed placement, the tree,
routing, drc or lvs, and its drop of 2.43% on VSS at the east macro leaves 0.5 mV of margin
on ``r2``'s cell powers. Run ``r4`` was placed before the change and keeps
the grid of ``r2``.
