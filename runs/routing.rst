Routing of the release runs
===========================

Run r1
------

Run ``r1`` is ``make signoff`` on a clean clone of commit 6b22af9 (the RTL
of 272a5a8, the balanced tree of runs/clock_tree.rst) at 8 threads.

Global route
~~~~~~~~~~~~

.. code-block:: text

   M2   49.02%   M3   32.26%   M4   33.69%   M5   6.35%   M6   14.31%   M7   0.49%   Total 25.00%, no overflow
   [INFO GRT-0018] Total wirelength: 1225303 um
   final | 85 | 2412 | 218 | 3 | 396 | +0.0% | -143.217 | -42659.5 | ... | u_frame/first_operand\[32\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1292 hold buffers.

The flow's repair after global routing took 41 minutes, left setup at
-143 ps and closed hold with 1,292 more buffers.

Detailed route
~~~~~~~~~~~~~~

The first attempt was stopped by the kernel at 90% of the first pass, at a
peak of 49 GB on the 48 GB machine. A second, with glibc held to two memory
arenas, ran at half speed and was stopped by hand. The third ran with a
32 GB swap file on the build disk. Its first pass ended with 34,432
violations and its second was at 16,248 at 90%:

.. code-block:: text

   Completing 100% with 34432 violations.
   [INFO DRT-0267] cpu time = 05:33:24, elapsed time = 00:43:31, memory = 46717.38 (MB), peak = 47820.50 (MB)
   Completing 90% with 16248 violations.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 20:58:24, elapsed time = 02:47:59, memory = 43831.13 (MB), peak = 47820.50 (MB)

Sign-off's router check and its drc and lvs then passed on the filled
layout. Setup at the slow corner came out at -133 ps on clk paths after
extraction, 10 ps better than at global routing, with 112 endpoints and a
TNS of -3.3 ns (-42.7 ns at global routing).

Not done: the routing was not repeated with the tree fixes of 49463a1 and
23a61f2, and no ECO was run on the routed database.

Run r2
------

Run ``r2`` starts from the placement of ``r1`` (the RTL of 272a5a8 and the
same synthesis) and rebuilds the tree with the hooks of 0c66097
(runs/clock_tree.rst), with scan port buffers and a 20% slew margin for
the repair after global routing. Detailed routing runs at 12 threads.

.. code-block:: text

   M2   48.82%   M3   32.02%   M4   33.60%   M5   5.84%   M6   14.33%   M7   0.40%   Total 24.80%, no overflow
   [INFO GRT-0018] Total wirelength: 1213775 um
   final | 19 | 1749 | 188 | 1 | 231 | +0.0% | -105.238 | -39716.2 | -1244.0 | 18 | u_frame/first_operand\[31\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1205 hold buffers.

The repair after global routing took 55 minutes for the whole stage and
left setup at -105 ps on 18 endpoints (TNS -1.2 ns), against -143 ps on
396 endpoints in ``r1``.

.. code-block:: text

   Completing 100% with 33993 violations.
   [INFO DRT-0267] cpu time = 04:46:53, elapsed time = 00:26:25, memory = 45380.44 (MB), peak = 45927.71 (MB)
   [INFO DRT-0199]   Number of violations = 7165.        (after the first optimization pass)
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 18:20:31, elapsed time = 01:43:54, memory = 44064.71 (MB), peak = 47671.66 (MB)

At 12 threads the route took 1 hour 44 minutes against 2 hours 48 at 8 in
``r1``, with the same peak memory (48 GB, with 17 GB of swap in use while
another flow step was held). The one violation left is the same as in
``r1``, a metal spacing marker on M4 at a pin of the constants macro
``u_const/u_types/u_macro``.

The flow's final report gave -86.6 ps (TNS -0.96 ns) at SS, and sign-off's
extraction the same -86.6 ps on 19 endpoints. The first GDS of ``r2`` lacked
the routing: its layer file had been copied from ``r1`` with the run's
results and named ``r1``'s LEF, so the merge dropped every via with only a
warning. After a new merge sign-off's lvs passed.

Run r4
------

Run ``r4`` takes the placement of ``r3`` (RTL of fc89222, synthesis of
92f723a) through the tree hook of e1465dd (runs/clock_tree.rst), global
route with the repair after it, and detailed route at 12 threads, by
``make orfs-cts FLOW_VARIANT=r4`` and ``make signoff FLOW_VARIANT=r4``.

.. code-block:: text

   M2   49.39%   M3   31.60%   M4   33.45%   M5   6.09%   M6   15.03%   M7   0.47%   Total 24.90%, no overflow
   [INFO GRT-0018] Total wirelength: 1219220 um
   final | 5 | 1823 | 165 | 3 | 219 | +0.1% | -2.444 | -38874.5 | -2.4 | 1 | u_rotate/dot_saved_held\[166\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 360 hold buffers.

The stage took 48 minutes and left setup at -2.4 ps on one endpoint in the
repair's own view; the flow's report after it read -14.4 ps (TNS -0.16 ns).
In ``r3``, whose SRAM clock pins hung on register leaves, the same report
read -175.7 ps on an SRAM write (the repair's own figure was -2.7 ps, which
runs/index.rst gave for ``r3``).

.. code-block:: text

   Completing 100% with 34201 violations.
   [INFO DRT-0199]   Number of violations = 49155.      (after the first pass)
   [INFO DRT-0199]   Number of violations = 7103.       (after the first optimization pass)
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 17:21:05, elapsed time = 01:38:20, memory = 43881.42 (MB), peak = 47782.77 (MB)

Detailed routing took 1 hour 46 minutes for the stage (48.9 GB peak, with
up to 12 GB of swap in use while trial drop analyses ran beside it). The one
marker left is the M4 spacing marker at pin ``acc_rdata[512]`` of
``u_const/u_types/u_macro``, as in ``r1`` and ``r2``; it lies at the
macro's top-left corner, where the site-frame macro stands on it with no
gap.

The flow's final report read -35.7 ps (TNS -1.30 ns) at SS, and sign-off's
extraction the same -35.7 ps on 87 endpoints, with hold at FF -1.4 ps on
one endpoint. Sign-off found 82 pins over the slew limit at SS after
extraction (worst 389 ps), where the repair after global routing, with a
20% margin on estimated wires, had found none left.

The first attempt at this route was stopped by hand within minutes: an edit
of flow/pdn.tcl during the run, undone by ``git checkout``, left the file
newer than the grid stage's results, and the flow's makefile began the grid
and placement again. The results were touched in stage order and the route
started again.

ECO trial on r4
~~~~~~~~~~~~~~~

``make eco FLOW_VARIANT=r4 ECO_ROUTE_THREADS=4`` ran after the sign-off of
``r4``. Its extraction agreed with sign-off (-35.7 ps, hold -1.4 ps, the
same slew pins). Its repair, on that extraction:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.                 (repair_design, Steiner estimates)
   final | 0 | 9 | 0 | 0 | 6 | +0.0% | 0.173 | -37394.2 | 0.0 | 0 | u_rotate/x_digits\[34\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0032] Inserted 204 hold buffers.                 (to the 10 ps hold margin)
   [INFO FLW-0901] ECO: 364 cells added, 9 resized, 0 removed, 764 nets to reroute.

Setup met with nine threshold-voltage swaps, which change no footprint and
need no new routing. The 204 hold buffers, most of them for the 10 ps
margin rather than for a miss, sent 764 nets to detailed routing, which
again took on the whole design: 47 GB at four threads, 20% through its
first pass after 20 minutes, and it was stopped to keep the machine for
the other runs. Its repair_design, on Steiner estimates, saw 2 of the 82
slew pins. Next: the swaps alone on the routed database, the one hold miss
and the slew pins with a few buffers and only their nets rerouted, and
repair_design on the extracted wires.

Run r5
------

Run ``r5`` (RTL of 4c9d637, flow of 00f9c07, synthesis to global route as
in runs/closure.rst) was routed by ``make signoff FLOW_VARIANT=r5`` at 12
threads, after the new memory check (79 GiB of memory and swap against
75). The router ended with no violation, where ``r1``, ``r2`` and ``r4``
each kept one M4 marker at the constants column, which now has its 2.16 um
gap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55023.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 10082.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 7591.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 157.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 4)
   [INFO DRT-0267] cpu time = 18:03:19, elapsed time = 01:41:11, memory = 43104.84 (MB), peak = 47796.95 (MB)
   Elapsed time: 1:48:04[h:]min:sec. CPU time: user 67070.29 sys 1874.49 (1063%). Peak memory: 48944080KB.

The ECO stage's extraction of the routed database (the same extraction as
sign-off's, slow and fast corners, flow SDC) read, before any change:

.. code-block:: text

   ECO before timing
   tns max 0.0
   wns max 0.0
   worst slack max 7.7
   worst slack min -2.4
   u_rotate/_40418_/A                    320.00  321.93   -1.93 (VIOLATED)

Setup is met on extracted wires (+7.7 ps, against -35.7 ps in ``r4``),
hold misses by 2.4 ps, and one pin is 1.9 ps over the slew limit (82 pins
in ``r4``). The repair margins at global route thus covered the gap to
extraction that ``r4`` showed. The ECO stage, final stage and sign-off were
still running when this record was written.

The ECO stage then ran on ``r5`` (667 s, 9.0 GB, nothing rerouted):

.. code-block:: text

   ECO summary
     swaps 1 (hold 0, slew 1, rest setup), cells added 0, moved or resized 0, removed 0
     fast   hold        -2.4       -2.4       -2.4       -2.4
     slew violations 1 -> 0, capacitance violations 0 -> 0, SLVT share 4.1% -> 4.1%
   [INFO FLW-0902] ECO: 0 hold swaps kept of 0 tried on 4 endpoints.

Setup stays met, the slew pin is mended by one driver swap, and the SLVT
share is 4.1%. The four hold endpoints at FF (worst -2.4 ps) offered the
hold loop no cell to swap, so they need a delay cell, which is a buffered
ECO; which paths they are was not read before this record was written.
The final stage and sign-off of ``r5_eco`` had started and did not finish
in this session.
