Routing of the release run
==========================

Run ``r1`` is ``make signoff`` on a clean clone of commit 6b22af9 (the RTL
of 272a5a8, the balanced tree of runs/clock_tree.rst) at 8 threads.

Global route
------------

.. code-block:: text

   M2   49.02%   M3   32.26%   M4   33.69%   M5   6.35%   M6   14.31%   M7   0.49%   Total 25.00%, no overflow
   [INFO GRT-0018] Total wirelength: 1225303 um
   final | 85 | 2412 | 218 | 3 | 396 | +0.0% | -143.217 | -42659.5 | ... | u_frame/first_operand\[32\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1292 hold buffers.

The flow's repair after global routing took 41 minutes, left setup at
-143 ps and closed hold with 1,292 more buffers.

Detailed route
--------------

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
