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
