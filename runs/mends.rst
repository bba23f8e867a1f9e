Throughput, shift mode and final-database checks
=================================================

Three faults were mended in one change and one new layout, built from
synthesis: a lost frame after a small first body (RTL), shift mode's
constraints, which left every flop behind a clock gate unclocked, and
``make signoff``'s floorplan and scan checks, which read the globally placed
database.

Lost frame after a small first body
-----------------------------------

The sequencer issues its one prefetch a frame at phase 18, and the prefetch
is done at phase 4. The reduce lanes used to start a body as soon as its
prefetch was done and the body before had gone to the lane sum. Every body
after the first starts at phase 18, with the launch of the body before, but
the first body of a step started at phase 5. The second body's prefetch
could then issue only at the next phase 18, and its lanes started at phase
5 of the frame after. Lane 0 takes three sites of a body of five sites or
more, one every three cycles, and is idle eight cycles after its last site,
at phase 19, after the launch decision at phase 17. The first such body
therefore lost a frame. A body of four sites or fewer still fits, which is
why only a step with a small body 0 showed it.

The mend (a7864bf) starts the lanes only at phase 18, the first body too.
The second body's prefetch then issues in the cycle in which the first
body's lanes start, and is ready by phase 5, well before that body's turn.
The first body of a small-first step now launches one frame later, and
every later body in the same cycle as before. A scratch copy of the
sequencer that printed each launch and the step's end, run on the bench's
``test=spacing`` with the RTL before and after the mend, showed that: in
step 1 body 0 launched 20 cycles later, bodies 1 to 15 and both step ends
came in the same cycles.

The bench's new run ``test=spacing`` (vector set ``spacing``: a water as
body 0 and 15 ethanes, two normal steps at full rate on both sides) holds
the first position records of consecutive bodies to at most 20 cycles
apart in each step:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=spacing``
     - widest gap, step 1
   * - before a7864bf
     - ``BENCH FAIL spacing: cycle 17053, 16081.451 ns: step 1: body 1's
       first position record left 40 cycles after body 0's, limit 20``
     - 40 cycles (bodies 0 and 1)
   * - a7864bf
     - ``BENCH PASS``
     - 20 cycles

With the mend, ``signoff run --only bench,coverage,mutants`` passed: 15 of
15 runs, lines 99.6% and branches 98.3%, and the two known mutant
survivors.

Shift mode behind clock gates
-----------------------------

Shift mode held ``scan_en`` at 1 by case analysis, and ``scan_en`` drives
the test enable of every clock gate. An ASAP7 clock gate with SE held at 1
leaves the timer only its falling-edge arc to GCLK (its other arcs carry
the condition ``ENA + !ENA SE``), so no rising-edge flop behind a gate was
clocked. ``check_setup`` counts a pin that only the falling edge reaches as
clocked, and the flow checks left shift mode out of the unconstrained
check. On the CI placement of c35ea6f:

.. list-table::
   :header-rows: 1

   * - cells without a rising clock edge in shift mode
     - total
     - old constraints
     - new constraints
   * - scan flops
     - 22,062
     - 20,939
     - 0
   * - clock gate outputs
     - 145
     - 145
     - 0
   * - SRAM macros
     - 10
     - 10
     - 0
   * - lockup latch ``scan_lockup_3``
     - 1
     - 1
     - 0
   * - unconstrained endpoints (``check_setup``)
     -
     - 34,087
     - 0

The new constraints (ce08eda) put the case value on the scan flops' own SE
pins and leave ``scan_en`` free at the gates, which then pass both edges,
as an open gate does. ``scan_en`` is now timed into every gate's SE in
shift mode. ``scripts/check_flow.tcl`` reads each mode alone, runs
``check_setup`` in both, fails on any register clock pin without a rising
or a falling edge, and fails unless each lockup latch has minimum and
maximum paths into its D and through its Q. On the old constraints it
failed with six items, among them
``FAIL shift.sdc: 20950 register clock pins get no rising or no falling
clock edge, first scan_lockup_3/CLK``; on the new ones it passes.

Checks on the final database
----------------------------

``make signoff`` ran the floorplan check (which counts the SLVT share) and
the chain trace and shift simulation on ``base/3_3_place_gp.odb``. SLVT
enters only after detailed placement, and the clock tree adds port buffers
between the scan ports and the chain ends, later stages add hold buffers,
so neither the share nor the chains of the final netlist were checked. The
committed floorplan check failed on the clock tree database (every chain
"does not end on scan_out", 22,062 flops on no chain).

``make check-floorplan-final`` and ``make scan-shift-final`` (dbbd58a) run
the same scripts on ``base_eco/6_final.odb``. The chain walk follows
buffers and inverters, names what it meets where a chain stops, and fails
on a flop that is on no chain. The shift simulation runs twice, on the
database's shift cone and on the whole ``6_final.v``, in zero delay with
50 ps on flop and latch outputs, so that the tree's depth cannot race. Each
check was seen to fail on a bad input: an SLVT limit below the share, a
database with a third of its cells swapped to SLVT (33.5%), an AND2 cut
into chain 3, and a netlist with an extra inverter in chain 6.

Layout
------

The layout was built from synthesis at dbbd58a (RTL of a7864bf), with
the commands that ``make signoff`` runs, as separate steps so that the
sign-off could run beside our own checks:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - synthesis to global route
     - ``make orfs-grt`` (8 threads)
     - 2 h 05 min 34 s; no overflow; 170,155 instances; setup +8.8 ps on
       the flow's estimates after its repair with a 20 ps margin (28
       endpoints left under the margin); 156 hold buffers at the tree,
       880 at global route
   * - flow checks on the placement
     - ``make global-place``
     - passed, shift mode under the unclocked and unconstrained check
   * - detailed route
     - ``scripts/route_memory.sh 75`` (79 GiB), ``make orfs-route
       NUM_CORES=12``
     - 1 h 50 min 40 s, 0 violations, router peak 47.8 GB with up to 17 GB
       in swap
   * - ECO stage
     - ``make eco`` (4 threads)
     - 411 s, 8.8 GB; 7 swaps (3 setup, 3 hold, 1 slew), nothing added
       or rerouted
   * - final stage
     - ``make orfs-finish FLOW_VARIANT=base_eco``
     - 11 min
   * - own checks
     - ``make fourstate``, ``make clock-report`` (during the route);
       ``make check-floorplan-final``, ``make scan-shift-final``, ``make
       memory-slack FLOW_VARIANT=base_eco`` (beside the sign-off)
     - all passed
   * - sign-off
     - ``signoff run signoff/rbi.toml -D variant=base_eco --out
       build/signoff -j 8 --record``
     - see below

The router's lines:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54084.
   [INFO DRT-0199]   Number of violations = 9502.
   [INFO DRT-0199]   Number of violations = 7268.
   [INFO DRT-0199]   Number of violations = 184.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:16:32, elapsed time = 01:43:30, memory = 43453.16 (MB), peak = 47791.47 (MB)

The ECO stage (its own extraction, slow and fast corners, flow SDC):

.. code-block:: text

   ECO swap g_reduce\[1\].u_lane/_10252_ FAx1_ASAP7_75t_R -> FAx1_ASAP7_75t_L
   ECO swap u_kick/_09867_ INVx4_ASAP7_75t_SL -> INVx4_ASAP7_75t_L
   ECO swap u_kick/force_queue\[2\]\[29\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   ECO swap u_kick/momentum_high\[0\]\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   ECO swap u_site_in/hold40608 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
   ECO swap u_rotate/wire46501 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L
   ECO swap u_buffer/load_slew48634 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L
     nets rerouted 0, other nets whose wires changed 0, router violations 0
     corner check worst before TNS before  worst after  TNS after
     slow   setup          4.5        0.0         10.4        0.0
     slow   hold         -11.4      -11.4         14.6        0.0
     fast   setup        232.5        0.0        232.5        0.0
     fast   hold          -6.6       -6.8          1.1        0.0
     slew violations 2 -> 1, capacitance violations 0 -> 0, SLVT share 4.3% -> 4.3%

The pin that the stage leaves over the slew limit is
``g_reduce[1].u_lane/_10581_/CI`` (414.8 ps against 320 ps). Its net is a
carry-save sum inside the plus-side multiplier of reduce lane 1, from the SN
output of the full adder ``_10471_`` (FAx1) to the CI input of ``_10581_``,
36.5 um away in the same row, with no buffer. A swap of the driver cannot
bring it under the limit, and the stage routes no buffer, so the pin stays
open (signoff/pending).

Own checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - floorplan check
     - starting utilization 53.7%, placed 63.1%; SLVT 6,833 of 157,300
       cells (4.3%); eight chains of 2,757 and 2,758 flops, one lockup
       latch, 3,424 buffers on the chains (2,672 HB4xp67 hold buffers)
   * - scan shift
     - eight chains pass on the shift cone and on the whole
       ``6_final.v``
   * - memory slack
     - engine reads at least +594.9 ps setup and +85.2 ps hold; APB bank
       select at least +211.0 ps setup and +206.8 ps hold
   * - clock report (``4_cts.odb``)
     - ``clk`` port registers 618.8 to 685.8 ps of insertion (mean 652.7
       ps); clock-pin slew at TT at most 47.9 ps, none over 60 ps
   * - four-state run
     - pass for each reset alone and both

Sign-off
--------

``signoff run signoff/rbi.toml -D variant=base_eco --out build/signoff -j 8
--record`` (45 min 12 s, 14.7 GB peak), in the project's checkout with the
lock beside it, at c4c2e0e:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 818 s
           fail slew/func/SS: 1 pins over; worst g_reduce[1].u_lane/_10581_/CI 0.4148 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst g_reduce[1].u_lane/_10581_/CI 0.4148 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 821 s
   SIGNOFF FAIL rbi (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending now lists the slew pin. With the row in place,
``signoff run signoff/rbi.toml -D variant=base_eco --only electrical``
reported ``OPEN  electrical   11 of 13 items passed`` (SIGNOFF PARTIAL, as
for any ``--only`` run); the full sign-off was not run again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - current layout
   * - setup, SS / TT / FF (ps)
     - +11.9 / +183.3 / +244.1
     - +11.4 / +184.8 / +244.3
   * - hold, SS / TT / FF (ps)
     - +9.3 / +10.4 / +1.05
     - +14.6 / +9.7 / +1.1
   * - shift mode, worst setup at SS (ps)
     - not comparable (most flops unclocked)
     - +2,105 (``scan_en`` into a clock gate's SE)
   * - port-register skew of ``clk``, SS / TT / FF (ps)
     - 34.1 / 39.2 / 44.2
     - 46.1 / 45.3 / 47.0
   * - worst slew at SS (ps)
     - 315.5
     - 414.8 (one pin over 320)
   * - clock-pin slew at TT (ps)
     - 45.4
     - 52.5
   * - IR drop, VDD / VSS
     - 0.70% / 1.19%
     - 0.70% / 1.20%
   * - power on the workload, TT (mW)
     - 39.1
     - 39.4
   * - wire (um)
     - 953,025
     - 951,933
   * - synthesized cells
     - 141,650
     - 141,553
   * - SLVT share
     - 4.1% (ECO stage log)
     - 4.3% (final database)

In shift mode every flop is now timed, and its worst hold equals the
functional mode's at each corner (+14.6, +9.7 and +1.1 ps). ``make views
FLOW_VARIANT=base_eco`` (13 min) wrote the views; both view checks passed
(all 1,208 abstract arcs within 0.002 ps at each corner, the LEF's 15
stripes open) and failed on their wrong inputs (31 and 1,202 failures).
The earliest outputs came up to 29.7 ps (SS), 21.7 ps (TT) and 17.3 ps
(FF) before the abstracts' figures.

Slew pin
--------

Cause. The net of ``g_reduce[1].u_lane/_10581_/CI`` lies in a cone that
tie cells hold constant: ``_10471_``'s inputs come from full adders fed by
TIEHI and TIELO cells, and ``report_checks -through`` the pin, with
``-unconstrained``, finds no path. The flow's ``repair_design`` at global
route (run twice, the second time in ``flow/grt_post.tcl``) left the net
at 402.4 ps by its own estimate. The ECO stage swapped its driver one
flavour faster (RVT to LVT), saw that the miss count did not fall, and put
the RVT cell back. A probe on sign-off's SS parasitics of the final
database gave, for ``_10471_`` as FAx1 in each flavour: RVT 414.8 ps, LVT
324.6 ps, SLVT 277.3 ps.

Fix (d79ee0c). The stage's slew swaps now step a driver through the
faster flavours in turn until the miss count falls, within the hold
margin and the SLVT share, and keep the driver's own cell if no flavour
helps. No buffer and no routing were needed.

Run. ``make eco`` (4 threads, 9 min 29 s) from ``base/5_route.odb`` of
this layout, then ``make orfs-finish FLOW_VARIANT=base_eco`` (11 min 55
s):

.. code-block:: text

   [INFO FLW-0903] ECO: 2 slew swaps kept for 2 drivers.
   ECO swap g_reduce\[1\].u_lane/_10252_ FAx1_ASAP7_75t_R -> FAx1_ASAP7_75t_L
   ECO swap g_reduce\[1\].u_lane/_10471_ FAx1_ASAP7_75t_R -> FAx1_ASAP7_75t_SL
   (the six other swaps as before)
   [INFO FLW-0901] ECO: 8 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.
     slow   setup          4.5        0.0         10.4        0.0
     slow   hold         -11.4      -11.4         14.6        0.0
     fast   setup        232.5        0.0        232.5        0.0
     fast   hold          -6.6       -6.8          1.1        0.0
     slew violations 2 -> 0, capacitance violations 0 -> 0, SLVT share 4.3% -> 4.3%

Sign-off, ``signoff run signoff/rbi.toml -D variant=base_eco --out
build/signoff -j 8 --record`` at 0b59b6d (the slew row removed from
signoff/pending first), 44 min 3 s, 15.5 GB peak:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1022 s
   PASS  slack        36 of 36 items passed, 1025 s
   PASS  clocks       16 of 16 items passed, 2067 s
   SIGNOFF PASS rbi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slew, both modes: 300.7 ps at SS (``g_reduce[1].u_lane/_10525_/B``),
209.7 ps at TT, 211.6 ps at FF. Setup, hold, port skew, IR drop, power
and wire length are as in the sign-off at c4c2e0e above (power 39.3839
against 39.3838 mW). Beside it: ``make check-floorplan-final`` (SLVT 6,834
of 157,300 cells, 4.3%; chains as before), ``make scan-shift-final``
(eight chains pass on the shift cone and on the whole ``6_final.v``),
``make memory-slack FLOW_VARIANT=base_eco`` (as before) and ``make views
FLOW_VARIANT=base_eco`` (12 min 32 s; both checks passed, and failed on
their wrong inputs with 31 and 1,202 failures; earliest outputs 29.7,
21.7 and 17.3 ps before the abstracts' figures at SS, TT and FF). The
placement picture drawn from the new final database is byte-identical to
the committed one.

The port slack tables of the integration notes were recomputed from this
sign-off's timing tables by ``scripts/port_slack.py``; the worst port
setup is ``site_data`` at +21.8 ps (SS) and the worst port hold the APB
inputs at +5.9 ps (FF).

Noticed on the way: 3,288 of the 16,544 full adders of ``base/5_route.odb``
have an input tied by one of its 7,317 tie cells (3,497 cells with a tied
input, 698 um2). Synthesis maps the carry-save trees' constant rows into
full adders rather than folding them; this layout keeps them.

Chain walk. Since 8e59f8b the floorplan check and the chain trace source
one walk (``scripts/scan_walk.tcl``). On ``base/3_3_place_gp.odb`` both
gave the figures they gave before; on a copy with an AND2 cut into chain 3
and one scan flop's SE behind a NAND2 from ``scan_en``, the floorplan check
failed with five items and the chain trace with FLW-0562.
