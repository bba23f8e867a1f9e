Route spread
============

Three detailed routes of one placement and clock tree gave three results.
This record says where they part, what follows the machine, and how the
ECO stage is set for it.

The three routes
----------------

All three read the same global-route result of the same RTL and flow
(the same 170,086 instances, masters, places and orientations after
global routing), at 12 threads.

.. list-table::
   :header-rows: 1

   * - route
     - machine and date
     - router violations by iteration
     - before the ECO stage: setup at SS, hold at FF (ps)
   * - ``r5`` (release 1.0)
     - an earlier session's machine, 2026-12-25
     - 55,023 / 10,082 / ... / 0
     - +7.7 / -2.4
   * - clean clone, ``base`` (release 1.1, and 1.2's input)
     - this project's machine of 2026-12-25; routed twice there with
       the same counts
     - 54,915 / 10,158 / 7,370 / 204 / 4 / 0
     - +4.3 / -2.6
   * - clean clone of 03635b5 on another machine
     - a fresh machine of the same kind, no swap at the start
     - 54,881 / 9,752 / 7,223 / 204 / 0
     - -0.8 (``u_pos_out/pos_data[106]``) / -2.1

The first two rows are from the runs' own logs (run table, Release 1.0
and 1.1); the third from the report of the failed run on the other
machine, whose files are not on this machine.

Where they part
---------------

Compared on 2026-12-26, on this machine, between ``r5`` and the clean
clone's ``base``:

- The route guides that global routing wrote (``route.guide``) are
  byte-identical.
- The router's logs match line for line through pin access and guide
  loading, and part at track assignment: ``r5``'s log has

  .. code-block:: text

     [INFO DRT-0186] Done with 70032 vertical wires in 11 frboxes and 157546 horizontal wires in 6 frboxes.

  and the clone's

  .. code-block:: text

     [INFO DRT-0186] Done with 70158 vertical wires in 11 frboxes and 157747 horizontal wires in 6 frboxes.

  Iteration 0 then ends at 55,023 and 54,915 violations; by layer the
  differences are spread over M1 to M5 (for example eolKeepOut on M2,
  10,962 against 11,031).
- Each global-route database, routed again on this machine at 12
  threads and stopped after track assignment, gave its own run's counts:
  ``r5``'s 70,032 / 157,546 and the clone's 70,158 / 157,747. The router
  repeats itself on one machine and one database.
- The two databases hold the same cells, nets and guides, but not in the
  same order. A dump of each database in its own order (cells with
  master, place and status; nets with their pins and guides) sorts to the
  same text at every stage, while in database order it differs by 0 lines
  after floorplan and macro placement, 122 cell lines after tap-cell
  insertion (``2_3_floorplan_tapcell``: the same tap and end cells,
  created in another order), 182 after placement, 240 after the tree,
  and 3,127 after global routing (122 cells, 118 nets and their guides).
- Tap-cell insertion run twice again on this machine, in this project's
  checkout, from the clone's macro-placed database, gave the clone's
  order both times (0 lines apart) and not ``r5``'s (122). ``r5``'s
  tap-cell step ran on 2026-12-25 at 04:00 in an earlier session, with the
  same 8 threads and a log that matches the clone's apart from the
  database's checksum.

So the routes part because the database's order of cells and nets,
which the router's track assignment follows, was set differently by the
tap-cell step of one run than of the others, from the same input. On one
machine the step and the router repeat themselves; which property of the
run or the host sets the order was not found. The synthesized netlists
differ only in the checkout's path inside their source attributes
(``r5`` in this checkout, the clone in another folder), and the tap-cell
rerun here from the clone's input, in this checkout, gave the clone's
order, so the path does not set it. The cause lies in the tools, outside
the project's inputs.

Design for the spread
---------------------

Setup before the ECO stage spreads over 8.5 ps (-0.8 to +7.7 ps) and
hold over 0.5 ps (-2.6 to -2.1 ps). The ECO stage therefore does not
rely on the route it was tuned on:

- Its setup target is 8 ps, above the best of the three routes, so that
  every route is swapped up to one floor, and the stage's setup swaps run
  on each of them (and so on every machine).
- Its hold target stays 1 ps, twice the routes' spread in hold.
- It fails (FLW-0908) if either check is still negative after it, so that
  a route it cannot close stops there and not at sign-off.

The stage times the same extraction as sign-off: on release 1.1's
database it read 4.3 ps of setup and 1.1 ps of hold, and sign-off 4.31
and 1.05 ps.

Trials of the stage (commit c5d8f7f), each on a routed database of this
machine, 4 threads:

.. list-table::
   :header-rows: 1

   * - variant
     - route
     - setup at SS before / after (ps)
     - hold at FF before / after (ps)
     - swaps
   * - ``t_fix_base``
     - clone ``base``
     - +4.3 / +9.9
     - -2.6 / +1.1
     - ``u_rotate/place28347`` BUFx6f L to SL (setup),
       ``u_store_mom/enable_high`` SDFHx1 L to R (hold)
   * - ``t_fix_r5``
     - ``r5``
     - +7.7 / +8.8
     - -2.4 / +1.1
     - ``u_pos_out/place38938`` BUFx5 L to SL (setup, the swap that the
       other machine's run made too), two hold swaps, one slew swap
   * - ``t_fix_base13``
     - clone ``base``, setup target 13 ps
     - +4.3 / +13.5
     - -2.6 / +1.1
     - seven setup swaps (two BUFx6f L to SL, five HB4xp67 R to L), one
       hold swap

No wire of any net changed in these trials. ``t_fix_base13`` gained
9.2 ps of setup by swaps alone, more than the 8.8 ps that the other
machine's route (-0.8 ps) needs to reach the 8 ps target; that route
itself is not on this machine, so the stage has not run on it.

``t_refactor`` ran the stage again on the clone's route after its shared
parts were moved into flow/eco_start.tcl and flow/eco_end.tcl: its routed
database and SDC are byte-identical to ``t_fix_base``'s (MD5
1253aa296b49 for ``5_route.odb``).
