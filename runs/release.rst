Releases
========

Release 1.3
-----------

Release 1.3 is commit 2c83b0c. Its database is ``base_eco`` of the current
layout: synthesis to detailed route at dbbd58a (RTL of a7864bf, with the
three mends of the run record Throughput, shift mode and final-database
checks), then the ECO stage of d79ee0c, the final stage, own checks, the
sign-off with ``--record`` at 0b59b6d (SIGNOFF PASS, 28 passed) and the
views, each step as the run record gives it. ``make signoff`` was not run
as one command for it.

Release run
~~~~~~~~~~~

``signoff run signoff/rbi.toml -D variant=base_eco --out
build/signoff-release -j 8 --release`` in a git worktree of 2c83b0c beside
the project's checkout (so with the lock beside it), on a hard-linked copy
of the checkout's ``base_eco`` results, 42 min 58 s of wall time (17.7 GB
peak), with nothing else running:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 863 s
   PASS  clocks       16 of 16 items passed, 1852 s
   PASS  routing      6 of 6 items passed, 2564 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"verdict": "PASS"`` and ``"release": true``, and the
record check found every figure within its bar of runs/signoff.csv (the
sign-off at 0b59b6d). Against release 1.2: setup at SS +11.4 against +11.9
ps, hold at FF +1.1 against +1.05 ps, port skew at FF 47.0 against 44.2 ps,
worst slew at SS 300.7 against 315.5 ps, power 39.4 against 39.1 mW; the
throughput after a small first body is 20 cycles a body, where release 1.2
lost a frame.

Release 1.2
-----------

Release 1.2 is commit 87fb103. Its sign-off database is ``base_eco`` of
the clean clone: the clone's detailed route of release 1.1 (the same
``5_route.odb``) after the ECO stage as mended for the stop on another
machine (run record ECO stage on the routed database, section The
FLW-0907 stop).

How the database was built
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - command
     - files
   * - synthesis to detailed route
     - ``make signoff`` in the clean clone, as for release 1.1 (synthesis
       to global route at d4dd68f, detailed route at 145601e)
     - d4dd68f, 145601e
   * - ECO stage to views
     - ``make signoff`` again in the same clone, brought to c5d8f7f
       (``git pull --ff-only``), with a copy of the lock folder placed
       beside the clone's folder: global and detailed route found up to
       date (``make -q`` in the flow), ECO stage, final stage, own
       checks, ``signoff run ... -D variant=base_eco --record``, ``make
       views``; 1 h 31 min 56 s of wall time (14.2 GB peak), exit 0
     - c5d8f7f
   * - release run
     - ``signoff run signoff/rbi.toml -D variant=base_eco --out
       build/signoff-release -j 8 --release`` in a checkout of the
       release commit (a git worktree beside the project's checkout, so
       with the lock beside it), on a hard-linked copy of the clone's
       ``base_eco`` results
     - 87fb103 (figures recorded)

Between 145601e and c5d8f7f only flow/eco.tcl changed (besides records).
87fb103 adds e55c06e, which moves the stage's shared parts into
flow/eco_start.tcl and flow/eco_end.tcl: run on the same route it wrote a
routed database byte-identical to the one of c5d8f7f's stage (run record
Route spread), and the clone's ``base_eco/5_route.odb`` has the same MD5
(1253aa296b49) as both.

ECO stage in the clone (flow/eco.tcl of c5d8f7f, 4 threads, 461 s):

.. code-block:: text

   [INFO FLW-0909] ECO: 1 setup swaps kept of 1 tried on 2 endpoints.
   [INFO FLW-0902] ECO: 1 hold swaps kept of 1 tried on 1 endpoints.
   [INFO FLW-0903] ECO: 0 slew swaps kept for 0 drivers.
   ECO swap u_rotate/place28347 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   ECO swap u_store_mom/enable_high$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   [INFO FLW-0901] ECO: 2 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.
     nets rerouted 0, other nets whose wires changed 0, router violations 0
     corner check worst before TNS before  worst after  TNS after
     slow   setup          4.3        0.0          9.9        0.0
     slow   hold           9.3        0.0          9.3        0.0
     fast   setup        237.2        0.0        237.2        0.0
     fast   hold          -2.6       -2.6          1.1        0.0

Own checks in the same ``make signoff``: floorplan check passed (starting
utilization 53.7%, placed 58.5%), four-state run passed, scan shift passed
on all eight chains, memory slack as release 1.1's (engine reads +590.0 ps
setup and +97.5 ps hold at the slow corner; APB bank select +215.6 ps and
+189.2 ps).

Sign-off in ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff 1.6d: rbi (block, asap7); logs in build/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1048 s
   PASS  clocks       16 of 16 items passed, 2138 s
   PASS  routing      6 of 6 items passed, 2786 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared in this run: the clone's folder had the lock beside
it. Items that bound the design (from the run's report):

.. code-block:: text

   setup/func/SS        0.011893 ns, u_kick/out_valid$_SDFF_PP0_/QN to u_drift_gate/u_cell/ENA
   hold/func/FF         0.00105 ns, u_seq/engine_orientation[80]$_DFFE_PP_/QN to u_rotate/entry_q[80]$_DFFE_PP_/D
   hold/func/SS         0.009303 ns; hold/func/TT 0.010401 ns
   port_skew/func/FF/clk  0.044179 ns (at most 0.04715)
   slew/func/SS         0 pins over; worst u_rotate/_40418_/A 0.3155 ns (at most 0.32)
   drop/VSS             1.194 % (at most 2.5); drop/VDD 0.69886 %
   total power          39.11 mW

Against release 1.1: setup at SS +11.9 against +4.3 ps (the ECO's setup
swap took the old worst path, ``u_rotate/cycle[0]`` to
``u_rotate/x_digits[43]``, above the target; the stage's own timing then
read 9.9 ps as the worst setup slack, where sign-off's worst is 11.9 ps on
a clock-gate enable; the two timers were not compared path by path); hold,
port skew, slew, drop, power, wire and DRC figures unchanged.

Release run
~~~~~~~~~~~

``signoff run signoff/rbi.toml -D variant=base_eco --out
build/signoff-release -j 8 --release`` in a git worktree of 87fb103
beside the project's checkout, on a hard-linked copy of the clone's
``base_eco`` results, 51 min 11 s of wall time (14.5 GB peak), beside the
hold ECO's runs and the clone's second ``make signoff``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 969 s
   PASS  clocks       16 of 16 items passed, 2268 s
   PASS  routing      6 of 6 items passed, 3014 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"verdict": "PASS"`` and ``"release": true``; every
figure equals the clone's sign-off, and the lock was compared and passed.

Views
~~~~~

``make views FLOW_VARIANT=base_eco`` in the same ``make signoff``: the
LEF check passed (15 stripes, 424 pins, 0 failures) and failed on the LEF
before its stripes were opened (31 failures); the abstract check passed at
SS, TT and FF and failed on the SS abstract against FF timing (1,183
failures). The earliest output arrival lies up to 30.0 / 21.5 / 17.9 ps
(SS / TT / FF) below each abstract's figure, as in release 1.1.

.. code-block:: text

   layout     86.73 s   1470992 KB
   lef         6.30 s    556232 KB
   timing SS 261.71 s   2620084 KB
   timing TT 252.78 s   2638136 KB
   timing FF 229.17 s   2665536 KB

Release 1.1
-----------

Release 1.1 is commit 1b23a52. Its sign-off database is ``base_eco``
of a clean clone of the repository: the first database that ``make
signoff`` built from a clean checkout through routing, the ECO stage and
sign-off.

How the database was built
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - command
     - files
   * - synthesis to global route
     - ``make signoff`` in a fresh clone, 8 threads, ``nice 10``, beside
       other runs; stopped after global routing (2 h 46 min), as told
       under Release 1.0
     - d4dd68f
   * - detailed route to views
     - ``make signoff`` again in the same clone, brought to 145601e
       (``git pull --ff-only``, by way of b8edcfc): global route found up to date (``make
       -q`` in the flow), detailed route at 12 threads, ECO stage, final
       stage, own checks, ``signoff run ... -D variant=base_eco --record``,
       ``make views``; 12,010 s of wall time, 48.9 GB peak
     - 145601e
   * - release run
     - ``signoff run signoff/rbi.toml -D variant=base_eco --out
       build/signoff-release -j 8 --release`` in the project's own
       checkout, on a hard-linked copy of the clone's ``base_eco`` results
     - 1b23a52 (figures recorded)

Between d4dd68f and 145601e, ``git diff --stat d4dd68f 145601e -- .
':!*.rst' ':!README.md' ':!runs'`` lists the Makefile (the CI variant and
the ECO stage), ``flow/eco.tcl`` and ``flow/eco_extract.tcl`` (the ECO
stage's own extraction run, and its timing report restructured, which on
``r5`` wrote a byte-identical database, see Release 1.0) and
``signoff/pending`` (emptied). No input of the stages up to global route
changed, and ``make -q`` in the flow found synthesis, floorplan,
placement, clock tree and global route up to date. 1b23a52 adds to
145601e only records (runs/synthesis.rst and runs/signoff.csv).

Detailed route, 12 threads, from the clone's ``5_1_grt.odb``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54915.    (iteration 0, 25 min)
   [INFO DRT-0199]   Number of violations = 10158.    (iteration 1, 37 min)
   [INFO DRT-0199]   Number of violations = 7370.     (iteration 2, 28 min)
   [INFO DRT-0199]   Number of violations = 204.      (iteration 3, 15 min)
   [INFO DRT-0199]   Number of violations = 4.        (iteration 4)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:31:06, elapsed time = 01:48:58, memory = 43246.13 (MB), peak = 47752.17 (MB)

The first two counts equal those of the clone's first, stopped route
(Release 1.0, Clean checkout), so the clone's route repeated itself; run
``r5``'s differed (55,023 and 10,082) from databases whose instance
listings match.

ECO stage (flow/eco.tcl), one hold swap, nothing rerouted:

.. code-block:: text

   ECO swap u_store_mom/enable_high$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   [INFO FLW-0901] ECO: 1 flavour swaps, 0 cells added, 0 moved or resized, 0 removed, 0 nets to reroute.
     corner check WNS before TNS before  WNS after  TNS after
     fast   hold        -2.6       -2.6        0.0        0.0
     slew violations 0 -> 0, capacitance violations 0 -> 0, SLVT share 4.1% -> 4.1%

Own checks in the same ``make signoff``: floorplan check passed (starting
utilization 53.7%, placed 58.5%), four-state run passed for each reset
alone and both, scan shift passed on all eight chains (2,757 to 2,758
flops, one lockup latch), clock report as ``r5``'s.

Sign-off in ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 972 s
   PASS  clocks       16 of 16 items passed, 1970 s
   PASS  routing      6 of 6 items passed, 2459 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable there: the clone's folder has no lock folder
beside it, so that run compared none (the line is left out above). The
release run, in the project's own checkout, compared it.

Items that bound the design (from the run's report):

.. code-block:: text

   setup/func/SS        0.00431 ns, u_rotate/cycle[0]$_SDFF_PP0_/QN to u_rotate/x_digits[43]$_DFF_P_/D
   hold/func/FF         0.00105 ns, u_seq/engine_orientation[80]$_DFFE_PP_/QN to u_rotate/entry_q[80]$_DFFE_PP_/D
   port_skew/func/FF/clk  0.044179 ns (at most 0.04715), u_site_in/input_record[14]$_DFF_P_/CLK at 0.3705, mean 0.3264
   slew/func/TT (clock) 45.39 ps (at most 60), u_pos_out/pos_data[5]$_DFFE_PP_/CLK
   slew/func/SS         0 pins over; worst u_rotate/_40418_/A 0.3155 ns (at most 0.32)
   drop/VSS             1.194 % (at most 2.5), 8.36 mV at u_const/u_types/u_macro (296.612, 113.136)
   drop/VDD             0.69886 % (at most 2.5), 4.89 mV at u_store_pos/u_bank_lo/u_macro (10.52, 147.648)
   total power          39.11 mW on the run test=workload, mode func, corner TT

Against release 1.0's ``r5c_eco``: setup 4.3 ps against 7.7 at SS, hold
1.05 against 1.15 ps at FF, port skew 44.2 against 42.8 ps at FF, worst
slew at SS 315.5 ps (``u_rotate/_40418_/A``) against 265.8 ps (over all
corners, 315.5 against ``r5c_eco``'s 278.6 ps at FF), wire 953,025
against 952,856 um, power 39.11 mW both. The instances, places, macros and
grid are the same; the ECO stages differ (one flavour swap here, three in
``r5c_eco``).

Release run
~~~~~~~~~~~

``signoff run signoff/rbi.toml -D variant=base_eco --out
build/signoff-release -j 8 --release`` at 1b23a52 in the project's
checkout, on a hard-linked copy of the clone's ``base_eco`` results,
2,705 s of wall time (13.9 GB peak), beside the clone's views:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 563 s
   PASS  electrical   13 of 13 items passed, 864 s
   PASS  slack        36 of 36 items passed, 870 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  gatesim      20 of 20 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  clocks       16 of 16 items passed, 1965 s
   PASS  routing      6 of 6 items passed, 2687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_body=20 bench_workload_from_ns=2.0621e+05 bench_workload_to_ns=2.1633e+05 synth_cells=1.4165e+05 die_area_um2=52412 core_area_um2=50367 cell_area_um2=24911 wire_length_um=9.5303e+05 power_mw=39.109 period_ns=0.943 setup_slack_ns=0.00431 hold_slack_ns=0.00105 timed_endpoints=88088 exceptions=9 excepted_endpoints=645 max_delays_ns=10.943
   SIGNOFF PASS rbi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"verdict": "PASS"``, ``"release": true`` and no check
left out. Every figure equals the sign-off run's, and the lock was
compared and passed.

Views
~~~~~

``make views FLOW_VARIANT=base_eco`` in the same ``make signoff`` (about
13 minutes) wrote the GDS, LEF abstract, Liberty abstracts at SS, TT and
FF, netlists, SPEF and SDC. The LEF check passed (15 stripes, 424 pins, 0
failures) and failed on the LEF before its stripes were opened (31
failures). The abstract check passed at each corner, all 1,208 port arcs
within 0.002 ps of the block's own timing, and failed on the SS abstract
against FF timing (1,183 failures). The earliest output arrival lies up
to 30.0 / 21.5 / 17.9 ps (SS / TT / FF) below each abstract's figure.

.. code-block:: text

   layout     84.19 s   1470948 KB
   lef         5.34 s    556552 KB
   timing SS 212.91 s   2626100 KB
   timing TT 217.04 s   2639748 KB
   timing FF 213.01 s   2653236 KB

Release 1.0
-----------

Release 1.0 is commit 11bdfef. Its sign-off database is ``r5c_eco``: the
routed database of run ``r5`` after the ECO stage.

How the database was built
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - command
     - files
   * - synthesis to detailed routing
     - ``make signoff FLOW_VARIANT=r5`` up to routing (tree built again
       after b59c208), 12 routing threads
     - RTL of 4c9d637, flow of 00f9c07
   * - ECO stage
     - ``make eco FLOW_VARIANT=r5c`` on a hard-linked copy of ``r5``'s
       results
     - flow of b8edcfc
   * - final stage and own checks
     - ``make orfs-finish FLOW_VARIANT=r5c_eco``, ``make check-floorplan``,
       ``fourstate``, ``scan-shift``, ``clock-report`` (``FLOW_VARIANT=r5c``),
       ``make memory-slack FLOW_VARIANT=r5c_eco``
     - b8edcfc
   * - sign-off
     - ``signoff run signoff/rbi.toml -D variant=r5c_eco --out build/signoff
       -j 6 --record``
     - bddc62d (pending list emptied)
   * - release run
     - ``signoff run signoff/rbi.toml -D variant=r5c_eco --out
       build/signoff-release -j 8 --release``
     - 11bdfef (figures recorded)
   * - views
     - ``make views FLOW_VARIANT=r5c_eco``
     - 11bdfef

These are the commands of the ``make signoff`` recipe, run one by one on a
database that was already routed. Between 00f9c07 and 11bdfef the files
that the stages up to routing read changed only in comments (``git diff
00f9c07 11bdfef -- rtl constraints flow Makefile design.json models``
lists ``flow/clock_split.tcl``, a comment, and otherwise the ECO stage's
files, the Makefile's ECO and CI parts and the pending list).

After the release, cf92300 restructured the ECO stage's timing report
(no change of behaviour). ``make eco FLOW_VARIANT=r5d`` with it on another
hard-linked copy of ``r5`` made the same three swaps and wrote a routed
database byte-identical to ``r5c_eco``'s (``cmp``).

Clean checkout
~~~~~~~~~~~~~~

A clone of d4dd68f in a folder of its own ran ``make signoff`` (8 threads,
``nice 10``) from synthesis. It was stopped once its global routing was
written (after 2 h 46 min), so that its detailed routing, which peaks
near 49 GB, would not run beside the sign-off. Its databases were compared
with ``r5``'s by a listing of every instance's name, master, location and
orientation (a one-off OpenROAD script, not committed):

.. list-table::
   :header-rows: 1

   * - database
     - instances
     - listing, clean clone
     - listing, ``r5``
   * - ``3_place.odb``
     - 157,871
     - 671db35b3f97
     - 671db35b3f97
   * - ``4_cts.odb``
     - 167,884
     - f8de1deb9efc
     - f8de1deb9efc
   * - ``5_1_grt.odb``
     - 170,093
     - 11a5c443fbbc
     - 11a5c443fbbc

The synthesized netlists differ only in their ``src`` attributes, which
name the checkout's folder. The database files themselves differ for the
same reason. The listings cover instances, not global-route guides.

After the sign-off, the clean clone's detailed route was started on its
own global-route database (``make orfs-route NUM_CORES=12``, the 12 threads
of ``r5``'s route, ``nice 10``, beside the release run and a CI run). It
did not repeat ``r5``'s route exactly. The router's violation counts:

.. list-table::
   :header-rows: 1

   * - after iteration
     - ``r5``
     - clean clone
   * - 0
     - 55,023
     - 54,915
   * - 1
     - 10,082
     - 10,158
   * - 2
     - 7,591
     - not reached (9,230 at 40% of it)

It was stopped at 1 h 34 min, in iteration 2, to land this stop. Where the
difference comes from (guides that the listings do not cover, or the
router itself under 12 threads) was not found. So the routed database, and
every figure after it, has not been shown to come out the same from a
clean checkout; ``r5``'s route remains the only one signed off.

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1901 s
   PASS  ir           2 of 2 items passed, 1930 s
   PASS  clocks       16 of 16 items passed, 3127 s
   PASS  drc          3 of 3 items passed, 3442 s
   PASS  routing      6 of 6 items passed, 3979 s
   figures: bench_cycles_per_body=20 bench_workload_from_ns=2.0621e+05 bench_workload_to_ns=2.1633e+05 synth_cells=1.4165e+05 die_area_um2=52412 core_area_um2=50367 cell_area_um2=24911 wire_length_um=9.5286e+05 power_mw=39.107 period_ns=0.943 setup_slack_ns=0.007734 hold_slack_ns=0.001147 timed_endpoints=88088 exceptions=9 excepted_endpoints=645 max_delays_ns=10.943
   SIGNOFF PASS rbi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items that bound the design (from the run's report):

.. code-block:: text

   setup/func/SS        0.007734 ns, u_pos_out/read_pointer[2]$_SDFFE_PP0P_/QN to u_pos_out/pos_data[106]$_DFFE_PP_/D
   hold/func/FF         0.001147 ns, u_seq/body_sites[0]$_DFFE_PP_/QN to u_seq/reduce_sites[0]$_DFFE_PP_/D
   port_skew/func/FF/clk  0.04278 ns (at most 0.04715), u_site_in/input_record[14]$_DFF_P_/CLK at 0.369, mean 0.3262
   slew/func/TT (clock) 45.613 ps (at most 60), u_pos_out/pos_data[5]$_DFFE_PP_/CLK
   slew/func/FF         0 pins over; worst clkleaf_69/A 0.2786 ns (at most 0.32)
   drop/VSS             1.1939 % (at most 2.5), 8.36 mV at u_const/u_types/u_macro (296.612, 113.136)
   drop/VDD             0.69886 % (at most 2.5), 4.89 mV at u_store_pos/u_bank_lo/u_macro (10.52, 147.648)
   total power          39.11 mW on the run test=workload, mode func, corner TT

Notes that the run gave and that stay true of the release: the macros'
timing views are typical only, so paths through them are estimates; the
power of the macros is what their Liberty and the specification's 2.5 mW a
macro give; the DRC deck ran on 112 of the die's 558 windows and does not
judge 88,596 markers in 17 rules that stock blocks break too; ASAP7 has no
LVS deck, so LVS traced metal and vias to the cells' pins; against the RTL,
84 of 68,553 compare points rest on 64 random runs of 20,000 cycles; the
two surviving mutants are those listed in the README.

The first release run, started beside this one, failed only in ``record``,
because it compared with the figures of ``r4`` that runs/signoff.csv held
until this run recorded its own:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail power_mw: 39.107, recorded as 66.774 (within 1.34)
           fail setup_slack_ns: 0.007734, recorded as -0.035703 (within 0.0189)
   SIGNOFF FAIL rbi (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Release run
~~~~~~~~~~~

``signoff run signoff/rbi.toml -D variant=r5c_eco --out
build/signoff-release -j 8 --release`` at 11bdfef, after the sign-off had
recorded its figures, 3,259 s of wall time beside a detailed route of the
clean clone:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 610 s
   PASS  electrical   13 of 13 items passed, 978 s
   PASS  slack        36 of 36 items passed, 985 s
   PASS  ir           2 of 2 items passed, 1779 s
   PASS  gatesim      20 of 20 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2224 s
   PASS  clocks       16 of 16 items passed, 2271 s
   PASS  routing      6 of 6 items passed, 3259 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_body=20 bench_workload_from_ns=2.0621e+05 bench_workload_to_ns=2.1633e+05 synth_cells=1.4165e+05 die_area_um2=52412 core_area_um2=50367 cell_area_um2=24911 wire_length_um=9.5286e+05 power_mw=39.107 period_ns=0.943 setup_slack_ns=0.007734 hold_slack_ns=0.001147 timed_endpoints=88088 exceptions=9 excepted_endpoints=645 max_delays_ns=10.943
   SIGNOFF PASS rbi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"verdict": "PASS"`` and ``"release": true``. Every
figure equals the sign-off run's. The project lists no ``[[fault]]``, so
the release bars added no fault of their own.

Views
~~~~~

``make views FLOW_VARIANT=r5c_eco`` (15 minutes) wrote the GDS, the LEF
abstract, Liberty abstracts at SS, TT and FF, the netlists, SPEF and SDC
into ``build/views/r5c_eco``. The LEF check passed (15 stripes, 424 pins,
0 failures) and failed, as it must, on the LEF before its stripes were
opened (31 failures). The abstract check passed at each corner, all 1,208
port arcs within 0.002 ps of the block's own timing, and failed, as it
must, on the SS abstract against FF timing (1,173 failures).

.. code-block:: text

   layout     90.60 s   1470448 KB
   lef         5.98 s    556476 KB
   timing SS 273.99 s   2618572 KB
   timing TT 260.79 s   2640404 KB
   timing FF 260.90 s   2648232 KB
