CI run time
===========

CI runs the simulation checks (``signoff run --only
lock,design,bench,coverage,mutants -j 4``) beside the flow through global
placement and the checks on the placed database. It took 30 to 34 minutes.
The simulation side is short, so the flow side sets the time.

Where the time goes
-------------------

The flow side runs its steps one after the other. Synthesis, floorplan and
global placement come from the ``r5`` flow logs (8 threads). The checks
after placement come from our own runs on a copy of ``r5``'s floorplan
(variant ``ci_h4``), with 4 threads in all beside the ``r5`` run, at a load
average of 13 to 15 on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - wall
     - source
   * - four-state simulation
     - 0:03
     - ``build/fourstate`` logs
   * - synthesis
     - 3:38
     - ``r5`` logs
   * - floorplan, macros, taps, grid
     - 3:04
     - ``r5`` logs
   * - placement without pins, pin placement
     - 0:29
     - ``r5`` logs
   * - global placement (``3_3_place_gp``)
     - 17:51
     - ``r5`` log
   * - flow check
     - 0:39
     - ``r5`` log times
   * - ``signoff run --early``
     - 4:20
     - ``ci_h4``, ``-j 2``
   * - floorplan check
     - 1:23
     - on ``r5``'s placed database
   * - scan trace and shift
     - 3:55
     - ``ci_h4``

Global placement alone is more than half of the flow side. In ``r5`` its
``global_placement`` command took 897 s, with timing-driven and
routability-driven modes. The routability loop ran 11 times, each time
reverting to the snapshot at iteration 267, and the placement ended at
iteration 1,375 after two timing-driven repairs:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1003] Routability mode iteration count: 1059
   [INFO GPL-1013] Total timing-driven delta area: 1085.73 (+4.73%)

The simulation side took 4:50 in ``build/so-h1`` (design 8.8 s, bench
69 s, coverage 70.5 s and mutants 289.7 s, partly side by side), and
mutants alone took 6:25 in ``build/so-h1-base``.

Placement modes
---------------

We ran the global placement step of ``r5`` again with 4 threads, on copies
of its floorplan in ``ci_h4`` and ``ci_h4t`` and from synthesis in
``ci_h4s``. Each run is the whole ``3_3_place_gp`` step, with loading,
scan stitching and writing.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - timing-driven
     - routability-driven
     - metrics
     - ``global_placement``
     - step wall
     - step CPU (user + sys)
     - peak memory
   * - ``r5``
     - 8
     - yes
     - yes
     - yes
     - 897 s
     - 17:51
     - 2,260 s
     - 2.9 GB
   * - ``ci_h4``
     - 4
     - no
     - no
     - yes
     - 47 s
     - 3:39
     - 316 s
     - 1.9 GB
   * - ``ci_h4t``
     - 4
     - yes
     - no
     - yes
     - 434 s
     - 10:25
     - 1,029 s
     - 2.2 GB
   * - ``ci_h4s``
     - 4
     - yes
     - no
     - no
     - 420 s
     - 7:58
     - 831 s
     - 2.2 GB

None of the checks in CI judges placement quality. The flow check reads the
constraints, macros and supplies, ``--early`` judges the constraints and the
tap rule with ideal clocks, and the floorplan check holds the outline,
macros, pins, the M7 reservation, chains and threshold voltages. Scan
stitching only needs a location for each flop.

Without timing-driven mode, however, the floorplan check did not finish. We
stopped it after 606 s in its scan section, where it had taken 83 s on
``r5``'s database. Timing-driven mode removes the synthesis buffers and its
repair buffers the scan enable. Without it, the port buffer of ``scan_en``
drives one net with all 22,062 scan enable pins, and the check walks that
net's pins once for every scan flop.

.. list-table::
   :header-rows: 1

   * - placed database
     - scan enable nets
     - largest
     - sum of squared fanouts
   * - ``ci_h4``, no timing-driven mode
     - 1
     - 22,062
     - 486,731,844
   * - ``r5``
     - 477
     - 79
     - 1,058,036

So CI keeps timing-driven mode, and its netlist after placement is made as
in the flow. Only the routability loop and the metrics reports are left
out.

What was changed
----------------

- ``ci-flow`` places a variant of its own, ``ci``, with
  ``GPL_ROUTABILITY_DRIVEN=0`` and ``SKIP_REPORT_METRICS=1`` on the command
  line. A local ``make ci`` therefore leaves ``base`` as the flow builds it.
  Skipping the metrics also shortens synthesis and floorplan (``2_1``
  took 1:07 in ``ci_h4s`` against 2:15 in ``r5``).
- ``early``, the floorplan check and the scan shift only read the placed
  database, so they now run side by side (``make -j3 --output-sync=target``)
  after the flow check. On ``ci_h4t`` they took 4:43 together, and their
  own times added up to 10:21. ``--early`` at ``-j 2`` was the longest of
  the three, and CI runs it at ``-j 8``. When one of them fails, make
  lets the others finish and then fails.
- Nothing else changed. The simulation side, its mutants and its four jobs
  are as before, since it ends long before the flow side.

Before and after
----------------

``ci_h4s`` ran the flow side from synthesis with the CI settings, at 4
threads on the loaded machine. Its netlist after synthesis is the same as
``r5``'s.

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after (``ci_h4s``)
   * - synthesis
     - 3:38 (``r5``)
     - 3:29
   * - floorplan to pin placement
     - 3:33 (``r5``)
     - 2:29
   * - global placement
     - 17:51 (``r5``)
     - 7:58
   * - flow check
     - 0:39 (``r5``)
     - 0:55
   * - early, floorplan check, scan shift
     - 9:38 one after the other
     - 4:26 side by side
   * - flow side
     - 35:22 (sum, ``--early`` at ``-j 2``)
     - 19:23
   * - CPU, synthesis to global placement (user + sys)
     - 2,770 s (``r5``)
     - 1,234 s

Every check passed on ``ci_h4s``: the flow check, ``--early`` (5 passed,
SIGNOFF PARTIAL as it must be), the floorplan check and the shift of all 8
chains. The simulation side, at 4:50 to 6:25, ends well inside the flow
side, so CI should now take about 20 minutes.

What was not measured
---------------------

- No whole CI run was made with ``.ci/run`` on a clean checkout, because it
  needs 12 threads and the machine was loaded by the ``r5`` flow run. The
  after figure is the sum of ``ci_h4s``'s parts at 4 threads, with the
  simulation side beside it taken from ``build/so-h1``.
- ``--early`` was timed at ``-j 2`` only, and global placement at 8 threads
  only in ``r5``'s full modes.
- Most of the remaining placement time goes to the two timing-driven
  repairs (``global_placement`` took 434 s with them and 47 s without). A
  single pass (``-timing_driven_net_reweight_overflow``) was not tried.
- The thread split (8 for the flow, 4 for the simulation side) was kept.
  Runs above 4 threads were not allowed beside ``r5``, and global placement
  used 1.4 to 2.1 cores on average in every run above.
- With a linear scan trace in the floorplan check, timing-driven mode could
  also go (``ci_h4``, 3:39). CI would then judge the netlist without the
  placer's repair buffers. Both were done later (next section but one).

Clean-clone run
---------------

``.ci/run`` with an empty ``HOME`` on a clean clone of f2554c6 passed in
17 minutes 47 seconds of wall time (49 minutes of user time), beside the
``r5`` clock tree step and a finish stage on 4 threads. Every check passed:
lock, design, bench, coverage and mutants, the four-state run, the flow
check, ``signoff run --early`` (PARTIAL with its 5 items passed), the
floorplan check (starting utilization 53.7%, placed 58.6%) and the scan
shift through 8 chains of 2,757 to 2,758 flops.

Without timing-driven placement
-------------------------------

The floorplan check now keeps the source port of each net it has traced,
so the scan enable is walked once rather than once for every scan flop. On
``ci_h4``'s placed database, which has no timing-driven repair and so one
unbuffered scan-enable net of 22,062 pins, the whole check took 50 s
(``make orfs-run FLOW_VARIANT=ci_h4 RUN_SCRIPT=scripts/check_floorplan.tcl``,
1 thread) where it had been stopped after 606 s in its scan section. CI
then places without timing-driven mode (``GPL_TIMING_DRIVEN=0`` in
``CI_FLOW``).

``.ci/run`` with an empty ``HOME`` on a clean clone of d4dd68f with that
change passed in 15 minutes 8 seconds of wall time (46 minutes of user
time), beside the sign-off stages of ``r5b`` (8 threads) and the start of a
clean-checkout ``make signoff`` (8 threads). Every check passed as before:
lock, design, bench, coverage, mutants, the four-state run, the flow check,
``signoff run --early`` (PARTIAL, 4 passed), the floorplan check (starting
utilization 53.7%, placed 57.6%) and the scan shift through 8 chains.
Global placement's step took 1:58 (``global_placement`` 56 s).

``.ci/run`` with an empty ``HOME`` on a clean clone of 1d20cc7 (release
records) passed in 11 minutes 47 seconds of wall time (34 minutes of user
time), beside the clean clone's detailed route (12 threads, ``nice 10``).

``.ci/run`` with an empty ``HOME`` on a clean clone of 6796dd0 (release
1.1 records) passed in 10 minutes 46 seconds of wall time (35 minutes of
user time), with nothing else running: model tests (12 passed), lock
(not applicable in that folder), design, bench, coverage and mutants, the
four-state run, the flow check, ``signoff run --early`` (PARTIAL, 4
passed), the floorplan check and the scan shift through 8 chains.

``.ci/run`` with an empty ``HOME`` on a clean clone of e87fd7d passed in
14 minutes 18 seconds beside the hold ECO's sign-off, route and the
clean clone's ``make signoff``; a first try on that commit had failed when
the disk filled (``tapcell.tcl``: iostream error on writing the
database), and was run again after old run folders were removed.

``.ci/run`` with an empty ``HOME`` on a clean clone of 351a611 passed in
10 minutes 33 seconds of wall time (33 minutes of user time), beside a
hold ECO trial (4 threads) and an ECO stage test (4 threads): model
tests (12 passed), lock, design, bench, coverage and mutants, the
four-state run, the flow check, ``signoff run --early`` (PARTIAL, 5
passed), the floorplan check and the scan shift through 8 chains. The
lock was compared there, since the clone's folder had a copy of the lock
beside it.

``.ci/run`` with an empty ``HOME`` on a clean clone of 803c53f (the hold
ECO in two sessions, records) passed in 10 minutes 53 seconds of wall
time (34 minutes of user time), with nothing else running.


``.ci/run`` with an empty ``HOME`` on a clean clone of dbbd58a (the
throughput mend and its test, shift mode's new constraints and flow
checks, the final-database checks in ``make signoff``) passed in 10
minutes 39 seconds of wall time, beside the full flow's global route (8
threads): model tests (12 passed), design, bench (15 of 15), coverage and
mutants, the four-state run, the flow check with shift mode under the
unclocked and unconstrained check, ``signoff run --early`` (PARTIAL, 4
passed), the floorplan check and the scan shift through 8 chains. The lock
was not applicable there (no lock beside the clone's folder).

``.ci/run`` with an empty ``HOME`` on a clean clone of 335a2b1 (the
current layout's records) passed in 11 minutes 4 seconds of wall time,
beside an electrical-only sign-off run: model tests (12 passed), design,
bench (15 of 15), coverage and mutants, the four-state run, the flow
check, ``signoff run --early`` (PARTIAL, 4 passed), the floorplan check
and the scan shift through 8 chains.

``.ci/run`` with an empty ``HOME`` on a clean clone of 0b59b6d (the ECO
stage's flavour steps, the shared chain walk, the slew row gone from the
pending list) passed in 11 minutes 34 seconds of wall time, beside the
sign-off of the current layout (8 threads) and the views: model tests (12
passed), design, bench (15 of 15), coverage and mutants, the four-state
run, the flow check, ``signoff run --early`` (PARTIAL, 4 passed), the
floorplan check and the scan shift through 8 chains.

A run of ``.ci/run`` on a clean clone of 374f863 was stopped after about
four minutes, in its simulation checks, when 933c2e1 (README and a comment)
followed; it gave no result.

``.ci/run`` with an empty ``HOME`` on a clean clone of 933c2e1 (release
1.3's records and README) passed in 11 minutes 27 seconds of wall time,
with nothing else running: model tests (12 passed), design, bench (15 of
15), coverage and mutants, the four-state run, the flow check, ``signoff
run --early`` (PARTIAL, 4 passed), the floorplan check and the scan shift
through 8 chains.

``.ci/run`` with an empty ``HOME`` on a clean clone of 1882cc5 (two
bodies added to the ``axes`` vectors) passed in 34 minutes 44 seconds of
wall time, with nothing else running, on a machine other than that of
the run on 933c2e1 (of the same kind, 15 cores and 48 GiB): model tests
(12 passed), design, bench (15 of 15), coverage and mutants, the
four-state run, the flow check, ``signoff run --early`` (PARTIAL, 4
passed), the floorplan check and the scan shift through 8 chains. The
simulation side ended after about 9 minutes 20 seconds, and the flow side
set the time. Where this record gives an earlier time for a step, the
step took two to two and a half times as long: bench 125 s (69 s in ``build/so-h1``),
coverage 176 s (70.5 s), mutants 546 s (289.7 s), synthesis 8:49 (3:38 in
``r5``) and global placement's step 5:12 (1:58 in the run on d4dd68f).
The cause was not looked into.

``.ci/run`` with an empty ``HOME`` on a clean clone of 5337e2e (README
and this record) passed in 31 minutes 11 seconds of wall time on the same
machine, with nothing else running, with the same checks passed (bench
117 s, coverage 124 s, mutants 544 s).

``.ci/run`` with an empty ``HOME`` on a clean clone of 3a8f250 (the
generator's simplification, the fault record) passed in 34 minutes 41
seconds on the same machine, with nothing else running, with the same
checks passed (bench 102 s, coverage 115 s, mutants 532 s).
