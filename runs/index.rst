Runs
====

One row for each flow run that decided something. Slack is at the slow
corner in ``func``, with 30 ps uncertainty and 5% derates, from placement
parasitics and ideal clocks unless the stage says otherwise. Area is
standard cells after synthesis, macros apart.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells / area (um²)
     - record
   * - ``base``, first placement
     - working tree between 470eee5 and b27bc6e
     - global placement
     - -502
     - -254,851
     - not run
     - not run
     - not run
     - 234,778 / 27,975
     - :doc:`first_placement`
   * - ``abc_area``, ABC area script
     - as above
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 347,351 / 39,000
     - :doc:`first_placement`
   * - CI placement of 31b6289
     - 31b6289
     - global placement, scan stitched (8 chains of 2,526 flops)
     - -2,571 before any buffering
     - -15,865,458
     - not run
     - not run
     - not run
     - 237,525 / 30,511
     - :doc:`first_placement`
   * - full-adder rows, ABC own script
     - working tree of aad4991
     - detailed placement
     - -515
     - -351,847
     - not run
     - not run
     - not run
     - 121,495 / 24,368
     - :doc:`synthesis`
   * - final adders mapped for delay
     - 408f9aa
     - detailed placement; clock tree
     - -376 placed; -223 after the tree and its repair
     - -279,410 placed
     - -120 ps after 15,938 hold buffers (scan inputs)
     - not run
     - not run
     - 133,741 / 25,800
     - :doc:`synthesis`, :doc:`clock_tree`
   * - ``t2``, adder rows rebalanced
     - b138fa0
     - placement with timing repair
     - -58.3
     - -523
     - 0.1 ps after 488 hold buffers (ideal clocks)
     - not run
     - not run
     - 138,081 / 26,500
     - :doc:`synthesis`
   * - ``t4``, engine operands registered, frame bypass
     - 272a5a8
     - placement with setup repair in our hook; clock tree started
     - -8.0
     - -128
     - not run
     - not run
     - not run
     - 141,273 / 26,846
     - :doc:`synthesis`
   * - ``t5``, tree balanced through gates
     - 272a5a8, flow of fc92c19
     - clock tree with setup and hold repair (skew 249 ps); global route
     - -118 after the tree
     - -4,235
     - 9,089 misses before repair; -84 ps, TNS -8,479 ps after
     - 0 (25% of resources used, M7 0.5%)
     - not run
     - as ``t4``
     - :doc:`clock_tree`
   * - ``r1``, release run of the balanced tree
     - 272a5a8, flow of 6b22af9 (clean clone)
     - routed, filled, GDS, full sign-off
     - -133 routed (clk), -187 from scan_in[3]
     - -3,300
     - func -2.3 ps; shift -329 ps
     - 0 (25% of resources, M7 0.5%)
     - sign-off drc and lvs pass; router 1 violation before fill
     - as ``t4``; 7,082 + 1,292 hold buffers
     - :doc:`clock_tree`, :doc:`routing`
   * - ``r2``, tree of 49463a1 on the placement of ``r1``
     - 272a5a8, flow of 0c66097 (results of ``r1`` up to placement)
     - routed, filled, GDS, full sign-off
     - -86.6 routed (sign-off); -105 at global route
     - -960
     - FF -1.6 ps (3 endpoints)
     - 0 (24.8% of resources, M7 0.4%)
     - router 1 violation before fill; sign-off lvs pass, drc in a second run
     - as ``t4``; 4,470 + 1,205 hold buffers
     - :doc:`clock_tree`, :doc:`routing`
   * - ``r3``, new synthesis with the frame's sums through the adder module
     - fc89222, flow of 92f723a
     - synthesis to global route with its repair
     - +0.01 after the tree; -2.7 after global route (1 endpoint)
     - -2.7
     - +0.97 ps after the tree (66 buffers); -18.9 ps after global route (SRAM write data, 27 buffers)
     - 0 (M7 0.5%), 1,221,810 um
     - not run
     - 141,278 / 26,866
     - this table
   * - ``r4``, a clock buffer for each SRAM, on the placement of ``r3``
     - fc89222, flow of e1465dd (results of ``r3`` up to placement)
     - routed, filled, GDS, full sign-off (``make signoff``)
     - -35.7 routed (sign-off, 87 endpoints); -14.4 at global route
     - -1,299
     - FF -1.4 ps (1 endpoint, an SRAM chip enable)
     - 0 (24.9% of resources, M7 0.47%), 1,219,220 um
     - router 1 violation before fill; sign-off drc and lvs pass
     - 141,278 / 26,866; 140 + 360 hold buffers
     - :doc:`clock_tree`, :doc:`routing`, :doc:`power_grid`
   * - ``r4_eco``, the ECO stage on ``r4``'s routed database
     - as ``r4``, ECO of 7ed3689
     - ECO (177 Vt swaps, no routing), final stage, sign-off slack and
       electrical
     - +7.7 (sign-off, both modes)
     - 0
     - +1.95 ps (sign-off)
     - not changed
     - not run
     - as ``r4``; 12 slew pins at SS, 47 at FF
     - :doc:`eco`
   * - ``r5``, all the closure fixes, from synthesis
     - 4c9d637, flow of 00f9c07 (tree built again after b59c208)
     - routed (0 router violations); the ECO variants below
     - -0.3 after the tree (1 endpoint); +14.1 after global route; +7.7
       routed and extracted
     - 0 after global route
     - -2.4 ps routed and extracted (44 + 714 buffers before)
     - 0 (25.9% of resources, M7 0.77%), 1,227,247 um
     - router 0 violations
     - 141,660 / 26,919
     - :doc:`closure`, :doc:`clock_tree`, :doc:`routing`
   * - ``r5b_eco``, ECO of d4dd68f on ``r5``'s routed database
     - as ``r5``
     - ECO (3 swaps, two of them launching registers for hold), final
       stage, sign-off stopped after its drc, slack and electrical checks
     - +7.7 (sign-off)
     - 0
     - +1.1 ps (ECO stage)
     - not changed
     - FAIL: 43 shapes missing from the GDS, 33,163 V1 enclosure and other
       markers, from wires reordered by the stage's extraction
     - as ``r5``
     - :doc:`eco`
   * - ``r5c_eco``, ECO of b8edcfc on ``r5``'s routed database (release 1.0)
     - as ``r5``
     - ECO (the same 3 swaps, wires as routed), final stage, own checks,
       SIGNOFF PASS, release run, views
     - +7.7 SS, +185.2 TT, +245.2 FF (sign-off)
     - 0
     - +7.8 / +9.2 / +1.1 ps at SS / TT / FF, both modes (sign-off)
     - not changed; 952,856 um
     - pass (drc, lvs, routing)
     - 141,650 synthesized / 24,911 placed
     - :doc:`release`, :doc:`eco`
   * - ``base`` in a clean clone of d4dd68f (``make signoff``)
     - 4c9d637 (RTL), flow of d4dd68f
     - global route (stopped to free memory); a first detailed route at
       12 threads stopped in its third iteration
     - as ``r5`` through global route (same instances and places)
     - as ``r5``
     - not reached
     - not recorded
     - 54,915 router violations after iteration 0 (``r5`` 55,023), 10,158
       after 1 (``r5`` 10,082)
     - 170,093 instances after global route, as ``r5``
     - :doc:`release`
   * - ``base_eco`` in the same clone at 145601e (``make signoff``,
       release 1.1)
     - 4c9d637 (RTL), flow of 145601e
     - detailed route again from the clone's global route (the same
       counts after iterations 0 and 1, 0 violations after 1 h 49 min), ECO
       (1 hold swap), final stage, own checks, SIGNOFF PASS, release run,
       views
     - +4.3 SS, +183.3 TT, +244.1 FF (sign-off)
     - 0
     - +9.3 / +10.4 / +1.05 ps at SS / TT / FF, both modes (sign-off)
     - not changed; 953,025 um
     - pass (drc, lvs, routing)
     - 141,650 synthesized / 24,911 placed
     - :doc:`release`
   * - eight synthesis variants of 145601e, each in a build folder of its
       own (Booth functions shared through the package, and a
       comment-only edit of the engine)
     - 145601e with the variant's edit (not committed)
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - series only: netlist identical to ``base``; each engine edit:
       141,660 instance lines against 141,648
     - :doc:`synthesis`

   * - ``t_setup10``, ECO stage of 145601e on the clean clone's route
       with a setup target of 10 ps
     - as ``base``
     - ECO stage, stopped by its wire check (FLW-0907)
     - +4.3 before; ``repair_timing`` reached +10.5 (its own figure)
     - 0
     - not reached
     - not run
     - 13 nets lost their wires at the three cells that the repair changed
     - 3 threshold-voltage moves, one to another footprint
     - :doc:`eco` (The FLW-0907 stop)
   * - ``t_fix_base``, ``t_fix_r5``, ``t_fix_base13``, ``t_refactor``: the
       mended ECO stage on the clean clone's and ``r5``'s routes
     - as ``base``
     - ECO stage
     - +4.3 to +9.9 (base), +7.7 to +8.8 (``r5``), +4.3 to +13.5 (target
       13 ps), stage's timing
     - 0
     - -2.6 to +1.1 (base), -2.4 to +1.1 (``r5``), at FF
     - not run
     - no wire changed; ``t_refactor`` byte-identical to ``t_fix_base``
     - 2, 4, 8 and 2 swaps
     - :doc:`routes`
   * - ``spread_r5``, ``spread_base``, ``spread_tap1/2``: detailed route
       of each global route stopped after track assignment, and the
       tap-cell step run again
     - as ``base``
     - track assignment; tap cells
     - not timed
     - not timed
     - not run
     - not run
     - each route's own track-assignment counts; the tap-cell order of
       the clone
     - same cells, another order
     - :doc:`routes`
   * - ``base_eco`` in the clean clone at c5d8f7f (``make signoff``,
       release 1.2)
     - 4c9d637 (RTL), flow of c5d8f7f
     - ECO stage (1 setup and 1 hold swap), final stage, own checks,
       SIGNOFF PASS with the lock compared, views
     - +11.9 SS, +183.3 TT, +244.1 FF (sign-off)
     - 0
     - +9.3 / +10.4 / +1.05 ps at SS / TT / FF, both modes (sign-off)
     - not changed; 953,025 um
     - pass (drc, lvs, routing)
     - 141,650 synthesized / 24,911 placed
     - :doc:`release`
   * - ``t_fix_base_hold``, ``t_hold10``: the hold margin ECO on a copy of
       release 1.2's routed database (target 6.5 ps; a trial at 10 ps)
     - as ``base``
     - hold margin ECO; ``t_hold10`` stopped in its route
     - 9.9 unchanged (stage's timing)
     - 0
     - +1.1 to +6.6 ps at FF with 23 swaps (6.5 ps); 10 ps: 262 swaps
       and 14 delay cells
     - not changed with swaps alone
     - ``t_hold10``: 1,196 nets of swapped cells without wires, route
       over the whole block, stopped
     - no cell added (6.5 ps); 14 BUFx2 SL (10 ps)
     - :doc:`hold_eco`
   * - ``base_eco_hold``, first attempt (74f9fb8; kept as
       ``base_eco_hold_a1``)
     - 4c9d637 (RTL), flow of 74f9fb8
     - hold margin ECO (23 swaps), final stage, ``rbi_hold`` sign-off:
       SIGNOFF FAIL on the setup goal alone; views
     - +10.9 SS (sign-off; goal at least +11.9)
     - 0
     - +9.3 / +10.8 / +6.64 ps at SS / TT / FF, both modes (sign-off)
     - not changed; frozen: 0 cells added, 23 resized, 0 moved, 0 nets
       rerouted
     - pass (drc, lvs, routing)
     - 141,650 synthesized / 24,911 placed
     - :doc:`hold_eco`
   * - ``base_eco`` and ``base_eco_hold`` in the clean clone at a0e4b11
       (``make signoff``)
     - 4c9d637 (RTL), flow of a0e4b11
     - ECO stage, own checks, ``rbi`` SIGNOFF PASS (28 passed), hold ECO
       and its final stage; stopped in the ``rbi_hold`` sign-off
     - as release 1.2 and the first attempt (same MD5 of both routed
       databases)
     - 0
     - as above
     - not changed
     - ``rbi``: pass
     - as above
     - :doc:`hold_eco`
   * - ``base_eco_hold``, second attempt (e87fd7d)
     - 4c9d637 (RTL), flow of e87fd7d
     - hold margin ECO: 22 swaps and one delay cell; route stopped in its
       first iteration
     - not reached
     - not reached
     - not reached
     - 74 nets to route over 468 x 181 gcells
     - DRT-1231 reported on an untouched pin
     - one BUFx2 SL added
     - :doc:`hold_eco`

   * - ``base_eco_hold_swaps`` and ``base_eco_hold``, third try of the
       hold ECO in two sessions (scratch checkout of 2db5211 with the change
       committed in 457cf09)
     - 4c9d637 (RTL), flow of 457cf09
     - swaps session written (22 swaps, no route); cells session stopped
       in its route
     - 9.9 unchanged (stage's timing)
     - 0
     - +1.2 ps at FF after the swaps (stage's timing)
     - 2 nets to route over 24 x 24 gcells
     - DRT-1231 on an untouched scan-enable pin; 48 GB, stopped
     - one BUFx2 SL added
     - :doc:`hold_eco`
   * - ``t_closure_fail``, ECO stage with a -100 ps hold target
     - as ``base``
     - ECO stage, stopped by its closure check (FLW-0908) after writing
     - +4.3 to +9.9 (stage's timing)
     - 0
     - -2.6 ps at FF left (TNS -2.6)
     - not run
     - not run
     - setup swaps only
     - :doc:`eco`
   * - CI placement of c35ea6f, shift-mode constraints old and new
     - c35ea6f
     - global placement (CI variant), flow checks
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 22,062 scan flops; old constraints leave 20,939 unclocked in
       shift mode and fail the flow checks (six items), new ones pass
     - :doc:`mends`
   * - final-database checks tried on ``base/4_cts.odb`` of the current
       layout's run
     - a7864bf (scripts of dbbd58a)
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - SLVT 2.0%; 8 chains, 2,776 buffers on them; the committed
       floorplan check failed there (port buffers), the new one passed
     - :doc:`mends`
   * - ``base`` and ``base_eco``, the current layout
     - a7864bf (flow and checks of dbbd58a)
     - sign-off
     - +11.4 at SS on extracted wires (+4.5 before the ECO stage)
     - 0
     - +1.1 ps at FF, both modes
     - none at global route
     - 0 router violations; one pin over the slew limit
     - 141,553 synthesized cells; 157,300 placed
     - :doc:`mends`
   * - ``base_eco`` again from the same route, ECO stage of d79ee0c
     - a7864bf (flow of d79ee0c, sign-off at 0b59b6d)
     - sign-off
     - +11.4 at SS on extracted wires (+4.5 before the ECO stage)
     - 0
     - +1.1 ps at FF, both modes
     - none at global route
     - 0 router violations; no slew miss (worst 300.7 ps at SS); SIGNOFF
       PASS, views; release run at 2c83b0c SIGNOFF PASS (release 1.3)
     - 141,553 synthesized cells; 157,300 placed
     - :doc:`mends`, :doc:`release`
   * - bench on two arithmetic faults, in copies of the tree
     - 3099be2 with one fault each
     - RTL bench only
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - carry-fill fault passed the vectors of 3099be2 and failed those
       of 1882cc5; a one-LSB-low time-step product failed 1882cc5's
     - :doc:`bench_faults`

Run ``r5``'s first tree was built without the leaf spreading of b59c208
(clock-pin slew at TT 136.8 ps after it); its hold repair was stopped once
by mistake, and the tree was then built again with the hook in place. Its
setup figures at global route are the flow's own, on estimated wires, with
the repair's 20 ps margin; extraction read 18 to 37 ps worse than those
estimates on ``r4`` (:doc:`estimates`).

Run ``t3`` (the placement of ``t2`` with the new stitching) was stopped in
the clock tree step's setup repair, which had run 40 minutes from an
unrepaired placement; it gave no figure. Run ``t4`` repairs setup after
placement instead. In ``t4`` the engine's operands and Booth digits are
registered a cycle ahead (the loop now uses 13 of 13 cycles) and the frame's
first operand pair bypasses the operand adders. The engine's loop paths are
at -6.4 ps and the worst path is the frame's operand add (-8.0 ps, eight
endpoints).

Run ``r2`` reused the results of ``r1`` up to placement, copied and
touched in stage order, since nothing before the tree had changed. Its layer
file for the GDS merge was copied too and named ``r1``'s LEF, so the first
GDS lacked the routing; it was merged again from the same database. Run
``r3`` is the first layout of the synthesis that keeps register arrays one
register per element (92f723a) and of the frame's operand sums through the
adder module (fc89222); after global routing and its repair its setup
was -2.7 ps on one endpoint in the repair's own view, against -105 ps in
``r2`` at the same step, and hold -18.9 ps on SRAM write data inputs. The
flow's report after that stage, read later, gave -175.7 ps on an SRAM write
whose clock pin hung 50 um of wire from its leaf driver; the row above
gives the repair's figure. It has not been routed. Run ``r4`` reused its
results up to placement.

runs/signoff.csv is generated: ``signoff run ... --record``, which ``make
signoff`` passes, writes the figures of the run that it judged there. The
committed file holds those of the current layout's ``base_eco`` (the
sign-off at 0b59b6d).
