Detailed routing memory
=======================

In ``r4`` the detailed router peaked at 48.9 GB on the 48 GB machine and
finished only because a 32 GB swap file had been added by hand
(runs/routing.rst). Its first pass climbed from 4.7 GB to 17 GB at 10%,
30 GB at 20% and 37 GB at 30%, with no violations yet at 10% and 20%:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 4673.35 (MB), peak = 4672.39 (MB)
   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:01:12, memory = 17122.23 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:02:38, memory = 30369.72 (MB).
       Completing 30% with 10431 violations.
       elapsed time = 00:04:18, memory = 37104.81 (MB).

We measured where this memory goes with short runs of the first pass.

Experiments
-----------

Every run starts from ``r4``'s global-routed database (``5_1_grt.odb`` and
``5_1_grt.sdc``, copied to ``build/drt-h5``). The database is loaded as the
flow loads it (both corners' Liberty files, ``read_db``, ``read_sdc``, the
platform's ``setRC.tcl``, propagated clocks), and ``detailed_route`` gets
the flow's options (``-output_drc``, ``-output_maze``, ``-verbose 1``,
``-drc_report_iter_step 5``) with ``-droute_end_iter 1``, less the option
under test. Each run was stopped once its resident memory passed 17 GB,
shortly after the 10% line, to keep our runs under 20 GB beside the ``r5``
flow run. Other jobs loaded the machine (load average 10 to 19 on 15
cores), so the times are longer than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - pin access
     - maze log
     - memory at start of routing (MB)
     - memory at 10% (MB)
     - time to 10%
   * - ``r4`` flow log
     - 12
     - yes
     - yes
     - 4,673
     - 17,122
     - 1:12
   * - ``a_t4_orfs``
     - 4
     - yes
     - yes
     - 3,790
     - 14,928
     - 3:27
   * - ``b_t4_nopa``
     - 4
     - ``-no_pin_access``
     - yes
     - 3,811
     - 14,880
     - 5:36
   * - ``c_t4_nopa_nomaze``
     - 4
     - ``-no_pin_access``
     - no
     - 3,742
     - 14,887
     - 4:49
   * - ``d_t2_nopa``
     - 2
     - ``-no_pin_access``
     - yes
     - 3,757
     - 14,464
     - 7:29

Pin access alone took 19 minutes at 4 threads (6 minutes at 12 in
``r4``), so runs ``b`` to ``d`` skip it and take the access points that the
flow stored in the database before global routing. Run ``b`` starts
routing and reaches 10% with the same memory as run ``a``, which repeats
pin access.

Threads
~~~~~~~

Going from 12 threads to 4 lowers the figure at 10% by 2.2 GB, of which
0.9 GB is already there when routing starts, and going to 2 threads by
2.7 GB. That is about 0.27 GB for each thread, against 10.7 to 12.4 GB of
growth over the first 10% at every thread count. The earlier runs agree as
far as they go. ``r1`` at 8 threads and ``r2`` and ``r4`` at 12 all peaked
at 47.7 to 47.8 GB with swap in use (runs/routing.rst), so 8 threads did
not bring the process under the machine's memory either.

Maze log
~~~~~~~~

Without ``-output_maze`` the figure at 10% is 14,887 MB against 14,880 MB
with it. The router writes that file only when a net fails to route, so
the option has no part in the memory.

Cause
-----

The memory grows with the number of finished workers, not with the number
of threads. The first pass cuts the 538 by 299 global routing cells into
workers of 7 by 7 cells, 77 by 43 = 3,311 workers, and runs them in four
checkerboard batches of 798 to 858 workers (``optimizationFlow`` in
``src/drt/src/dr/FlexDR.cpp`` of the OpenROAD source). A finished worker
stays in memory until its whole batch has been written back to the design,
so up to 858 finished workers are held at 26% of the pass. The OpenROAD
maintainers describe the batches as the router's memory limit. A worker
uses more memory while it works than its results do, and each batch is
written back and released before the next one starts (OpenROAD pull
request 2472, on the batching of the detailed router).

A finished worker holds 33 to 37 MB on average here (11.1 GB over the
first 332 workers at 4 threads, 12.4 GB at 12). By that estimate the first
batch reaches about 33 GB at 4 threads and 37 GB at 12 before it is
released, which fits ``r4``'s 30 GB at 20% and 37 GB at 30%. Later
batches reuse the freed memory and the process stays at 44 to 47 GB. The
batch size (1,024 workers) and the checkerboard are fixed in the router,
and the worker count follows from the die's routing grid, so no option of
``detailed_route`` changes this figure.

We found no other cause. The violation count was 0 at 10% and 20% in
``r4``, when the memory grew fastest. ``-drc_report_iter_step 5`` writes a
report only after passes 5, 10 and so on, ``-verbose 1`` is the router's
default level, and the flow does not ask for a guide coverage report.

Conclusion
----------

No thread count and no router option keeps the peak inside the machine.
At 4 threads the peak would fall by about 2 GB, if the saving at 10%
carries through, while the first pass takes about 2.9 times as long (3:27
against 1:12 to 10%). ``r1`` at 8 threads peaked as high as the runs at
12. We keep ``ROUTE_CORES`` at 12 and the flow's options as they are.

The build must therefore provide swap before detailed routing: a 32 GB swap
file, as in ``r1`` to ``r4``, on a 48 GB machine. ``r1``'s first attempt
without it, at 8 threads, was stopped by the kernel at 90% of the first
pass. On a fresh machine the swap file is set up as root:

.. code-block:: text

   fallocate -l 32G /var/cache/swapfile
   chmod 600 /var/cache/swapfile
   mkswap /var/cache/swapfile
   swapon /var/cache/swapfile

A check before the route step that ``MemTotal`` and ``SwapTotal`` in
``/proc/meminfo`` add up to at least 75 GiB (79 GiB on this machine with
the swap file) would stop ``make signoff`` early on a machine without it.

Not tried
---------

- The 20% figure and the full peak at 4 or 2 threads, which would need more
  than our 20 GB.
- Later passes, and how much time the swap costs. ``r4`` routed in 1 hour
  38 minutes with swap in use.
- A coarser global routing grid. Fewer, larger workers would carry less of
  the 2 um context around each one, but the grid also changes global
  routing.
- Another memory allocator. Holding glibc to two arenas was tried in
  ``r1``. It ran at half speed and was stopped, with no memory figure.
