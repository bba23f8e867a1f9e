First clock tree
================

The placement of commit 408f9aa (final adders mapped for delay, before the
multiplier stages were rebalanced) went through the clock tree step with our
hooks: the ten SRAM clock pins off the tree and back on the register tree,
the port budgets read again from the built tree, then setup and hold repair
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``).

What the tools reported
-----------------------

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 80 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1022 sinks.
   [INFO CTS-0010]  Clock net "u_site_in/_4976_" has 176 sinks.
   ...
   final |  4 | 4924 | 184 | 11 | 223 | +0.1% | -223.458 | ... | u_apb/apb_rdata[21]
   [INFO RSZ-0046] Found 15463 endpoints with hold violations.
   final |  0 | 15938 | 0 | +3.9% | -120.277 | -102019.922 | u_site_in/lane[0]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15938 hold buffers.

Setup repair after the tree took the worst slack from -376 to -223 ps in
about 15 minutes. Hold repair then took 31 minutes, inserted 15,938
buffers (3.9% of the area) and still left -120 ps.

Diagnosis
---------

The tree builder gives each clock gate's output a tree of its own. The
gated branches were two or three buffers deep and the register tree five,
and the gates' own delay does not make up the difference. Almost every hold
miss was a scan input: the chains were stitched by location only, so
neighbouring flops on different gates followed each other in a chain, and a
shift path crossed between a late and an early branch at nearly every link.

Fix
---

- The chain stitching keeps the flops of one clock gate together in the
  order in which their gate first comes along the chain's loop
  (``flow/scan_stitch.tcl``), so a chain crosses between branches only once
  for each gate.
- The tree is built with ``-balance_levels``, which keeps the same number of
  levels through the gates as beside them.

Routing was not started on this database.

Second tree (run ``t5``)
------------------------

Run ``t5`` takes the setup-repaired placement of ``t4`` (commit 272a5a8,
stitched by gate) through the tree with ``-balance_levels``. Its repair after
the tree first stalled, as ``t4``'s had, on -190 ps from ``scan_in[3]`` to the
head of the apb_clk chain, which the one-period bound from clk to apb_clk
held; the flow's constraints no longer check setup on the scan ports
(commit fc92c19).

.. code-block:: text

   final | 16 | 1922 | 144 | 8 | 144 | +0.0% | -118.325 | -15926.8 | -4234.8 | 187 | u_frame/second_operand[30]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 9089 endpoints with hold violations.
       0 | 0 |  0 | 0 | +0.0% | -145.819 | -130282.789 | u_reduce_sum/out_force[15]/SI
    7060 | 0 | 8744 | 0 | +2.1% | -115.625 | -30716.787 | u_site_in/entries[3][7]/SI
   final | 0 | 1628 | 0 | +3.3% | -84.391 | -8479.436 | u_reduce_sum/out_force[15]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1628 hold buffers.

.. list-table:: After the tree, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - first tree (408f9aa)
     - ``t5`` (272a5a8)
   * - setup WNS after repair
     - -223 ps
     - -118 ps, 187 endpoints
   * - hold misses before repair
     - 15,463
     - 9,089
   * - worst hold before repair
     - not recorded
     - -146 ps
   * - hold repair, worst after
     - 15,938 buffers, -120 ps
     - +3.3% area, -84 ps, TNS -8,479 ps
   * - clk insertion and skew, all registers
     - not read
     - 560 to 809 ps, skew 249 ps (21,914 registers)
   * - clk insertion and skew, port registers
     - not read
     - 639 to 809 ps, skew 171 ps (290 registers)
   * - apb_clk insertion and skew
     - not read
     - 277 to 308 ps, skew 30 ps (93 registers)

The buffer count of ``t5``'s hold repair is not consistent: its progress
table passed 8,900 buffers, and its summary line says 1,628. The area grew by
3.3%. Insertion delay and skew are from ``make clock-report`` on the tree
(slow corner, placement parasitics).

Keeping each gate's flops together and balancing levels removed 41% of the
hold misses, but the remaining ones are still scan inputs between branches
(``u_site_in``'s FIFO entries, ``u_reduce_sum``), each missing by about
120 to 150 ps. The clock reaches the registers over a 249 ps window, far above what a
chain can cross without delay cells. The next step is to read the
arrivals at each gate, stitch a gate's group only next to groups of the
same arrival, and give the flow the gates' own subtrees as
``-clk_nets``-balanced branches. Setup after the tree is 110 ps worse than
at placement (-8 ps), led by the frame's operand path, which the tree's skew
now penalises.

Global route of ``t5``
----------------------

The tree of ``t5`` was routed globally with the flow's settings, M2 to M7
and the M7 reservation in place. It has no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1077011        528262           49.05%             0 /  0 /  0
   M3             1578139        515767           32.68%             0 /  0 /  0
   M4             1211573        411633           33.98%             0 /  0 /  0
   M5             1239419         74543            6.01%             0 /  0 /  0
   M6              853353        124481           14.59%             0 /  0 /  0
   M7              636540          3001            0.47%             0 /  0 /  0
   Total          6596035       1657687           25.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1231624 um

The timing repair that the flow runs after global routing had not finished
when this record was written, and detailed routing was not started, because
setup (-118 ps) and hold (-84 ps) after the tree are not yet near closure.

Third tree: leaf balancing (release run ``r1``)
-----------------------------------------------

The tree builder counts buffer levels through the clock gates, and the
legalizer then moves its buffers, so the arrivals at the registers still
spread over 250 ps. ``flow/clock_balance.tcl`` now runs after the tree's
legalization. It reads the slow-corner arrival at every ``clk`` register,
takes the 90th percentile as the target, and puts delay cells (the kit's
HB cells and BUFx2) in front of each leaf driver whose registers arrive
early, one cell a leaf a round, measuring again after each round. Setup is
then repaired, and hold repair may use the HB cells too (``flow/cts_post.tcl``).

The release run ``r1`` (commit 6b22af9, a clean clone) built this tree:

.. code-block:: text

   Clock balance before: 21914 registers, min 542.5, p05 563.7, p50 604.5, p95 672.8, max 715.4 ps
   Clock balance: 1679 leaf drivers, target 657.0 ps (percentile 90), tolerance 8 ps
   Clock balance round 4 (38 cells): 21914 registers, min 640.6, p05 649.5, p50 656.2, p95 679.1, max 715.4 ps
   final | 18 | 2038 | 190 | 8 | 172 | +0.1% | -124.772 | -16383.9 | -3110.0 | 132 | u_frame/first_operand\[32\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 9518 endpoints with hold violations.
   final |  0 | 7082 |   0 | +3.1% |  10.000 |   0.000 | u_pos_out/entries[4][41]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 7082 hold buffers.

Hold now closes, to the 10 ps margin, with 7,082 buffers (3.1% of the
area), where ``t5`` stopped at -84 ps. Setup does not: -125 ps after the
tree, -143 ps after global routing. The worst path is the frame's operand
add, launched from the free register tree and captured behind a clock
gate. Its clocks differ by 129 ps after derating, and the two branches part
at the clock port, so the 5% derates act on some 600 ps of clock path on
each side. The tree builder's own balancing put up to eleven BUFx24 delay
stages at the root of the free branches to match the gated ones.

Trials for the next tree
------------------------

Each trial builds the tree on the placement of ``r1``, legalizes it,
balances the leaves, and reads timing with the flow's constraints at the
slow corner with placement parasitics, before any repair.

.. list-table::
   :header-rows: 1

   * - trial
     - register arrival, 5th to 95th percentile (max)
     - setup WNS / TNS
     - hold WNS
     - delay cells
   * - stock tree, leaf balancing (as ``r1``)
     - 650 to 680 ps (715)
     - -283 ps / -45.3 ns
     - -115 ps
     - 1,842
   * - gates sized to ICGx4 (LVT), leaf balancing
     - 547 to 577 ps (604)
     - -214 ps / -22.6 ns
     - -101 ps
     - 1,162
   * - ICGx4, delay in front of the gates first, then the leaves
     - 546 to 594 ps (607)
     - -176 ps / -19.9 ns
     - -100 ps
     - 580

The last one is committed (49463a1). With the gates sized, every register
is clocked about 100 ps earlier, so the derates cost less; with the delay in
front of a gate, the gate is clocked later together with its registers, and
its enable check, the worst path type in the second trial, gains the same
time. This tree has not been run through repair and routing yet.

Run ``r2``
----------

Run ``r2`` rebuilt the tree of ``r1`` from its placement with the committed
tree hooks of 0c66097 (gates sized to ICGx4, delay in front of the gates
first, SRAM clock pins on the nearest register of their own clock net, not
behind a gate). From the stage log (4_1_cts.log):

.. code-block:: text

   Clock gates sized to ICGx4: 135
   Clock balance before: 21914 registers, min 473.6, p05 486.8, p50 537.0, p95 574.9, max 626.8 ps
   Clock balance leaves round 4 (4 cells): 21914 registers, min 532.5, p05 545.8, p50 556.4, p95 593.7, max 617.4 ps
   Clock balance: 580 delay cells inserted
       final |  4 | 1190 | 108 | 0 | 106 | +0.0% | -86.510 | -38765.8 | -869.5 | 17 | u_frame/first_operand\[31\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 4470 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - ``r1``
     - ``r2``
   * - setup WNS / violating endpoints
     - -124.8 ps / 132
     - -86.5 ps / 17
   * - hold buffers
     - 7,082
     - 4,470
   * - delay cells from leaf balancing
     - 1,842
     - 580
   * - stage time
     - 49 min
     - 35 min

``make clock-report`` on the tree of ``r2`` (placement parasitics, M5
wire estimate, SS) gave clk 532.6 to 617.5 ps over 21,914 registers (skew
85 ps) and 543.3 to 602.4 ps over the 290 port registers (mean 573.1 ps);
apb_clk 241.0 to 268.6 ps.

Run r4
------

Run ``r4`` takes the placement of ``r3`` (synthesis of 92f723a, RTL of
fc89222) through the tree with the hook of e1465dd: each SRAM clock pin gets
a buffer of its own, a twin of the leaf driver of the nearest register on
the same clock, hung after leaf balancing. In ``r3`` the macro pins hung on
register leaves directly, up to 50 um of wire from the leaf driver; at
global route the flow's report showed 616 ps of slew and 247 ps of wire
delay at ``u_store_pos/u_bank_hi/u_macro/clk`` and a worst setup path of
-175.7 ps through six hold buffers on that macro's write data.

.. code-block:: text

   Clock balance before: 21908 registers, min 500.3, p05 522.8, p50 556.2, p95 587.9, max 622.9 ps
   Clock balance leaves round 5 (20 cells): 21908 registers, min 559.1, p05 567.5, p50 577.0, p95 598.5, max 622.5 ps
   Clock balance: 767 delay cells inserted (BUFx2_ASAP7_75t_L 721 HB1xp67_ASAP7_75t_L 46)
   SRAM clock: u_const/u_frames/u_macro on clkbuf_sram_0, twin of clkbuf_leaf_34_clk_regs
   ... (ten in all; six of them twin clkbuf_leaf_26_clk_regs)
   final |  5 | 1019 |  85 | 0 | 73 | +0.0% | 0.077 | -38394.9 | 0.0 | 0 | (setup)
   final | 61 |  140 |   0 | +2.2% | 4.569 | 0.000 | (hold)
   [INFO RSZ-0032] Inserted 140 hold buffers.

Setup after the tree met (+0.08 ps) and hold took 140 buffers, against
4,470 in ``r2``. A timing session of our own on the tree's database
(placement parasitics, M5 clock wire estimate, SS) put the ten SRAM clock
pins at 611 to 667 ps with 25 ps of slew; the two constants macros are the
late ones (667 ps). ``make clock-report`` on the same database:

.. code-block:: text

   clk      all registers     21908 registers, insertion  559.2 to  657.0 ps, mean  580.7 ps, skew   97.8 ps
   clk      port registers      290 registers, insertion  562.8 to  622.5 ps, mean  594.4 ps, skew   59.7 ps
   apb_clk  all registers        93 registers, insertion  263.8 to  275.1 ps, mean  270.1 ps, skew   11.3 ps
   apb_clk  port registers       81 registers, insertion  263.8 to  273.1 ps, mean  270.1 ps, skew    9.3 ps

The stage took 37 minutes. Six macros share one leaf's input net, so that
net's wire runs along most of the macro row; a twin of the nearest leaf
driver rather than of the nearest register's driver would shorten it (not
tried).

Run r5
------

Run ``r5`` is the first layout of the RTL of 4c9d637, in which each SRAM
wrapper gates its macro's clock with the chip enable, so the SRAM clock pins
are no longer taken off the tree. Each macro's gate is a sink of the
register tree like the other 135 gates, and the tree builder leaves the one
wire from gate to macro pin alone:

.. code-block:: text

   [WARNING CTS-0041] Net "u_store_vel\/u_bank_lo\/gated_clk" has 1 sinks. Skipping...
   Clock gates sized to ICGx4: 145

The first tree of ``r5`` (hook of b59c208 without the leaf spreading) gave
clock-pin slew at TT far over the limit on the report that
``make clock-report`` now writes from the tree's database (typical Liberty,
placement parasitics, M5 clock wire estimate):

.. code-block:: text

   Clock-pin slew at TT: 22222 clock pins, worst 136.8 ps, 197 over 60 ps
      136.8 ps  u_seq/reduce_first[3]$_DFFE_PP_/CLK

The leaf that drives those nine sequencer registers was a BUFx24 at x = 92
um with one of the tree builder's dummy loads beside it, and the registers
at x = 199 to 212 um. The hook now cuts each register leaf into groups whose
box has a half-perimeter of at most 50 um, puts every group but the one
nearest the driver on a twin of the driver, moves a driver to its group
when it stands more than 25 um away, and places each SRAM clock gate at its
macro's pin (the site-frame gate had been left 18 um below it). On the same
tree the slew fell to 41.5 ps with no pin over 60 ps, and the tree was then
built again with the hook in place:

.. code-block:: text

   Clock leaves spread: 50 leaves, 87 twin buffers, 18 drivers moved (span 50.0 um, reach 25.0 um)
   SRAM clock gates placed at their macros: 10
   Clock balance leaves round 5 (1 cells): 21974 registers, min 582.8, p05 588.1, p50 599.1, p95 621.9, max 692.8 ps
   Clock balance: 714 delay cells inserted (BUFx2_ASAP7_75t_L 639 HB1xp67_ASAP7_75t_L 61 HB2xp67_ASAP7_75t_L 14)
   final |  4 | 948 |  55 | 1 | 45 | +0.0% | -0.292 | -38908.7 | -0.3 | 1 | (setup)
   final |  0 |  44 |   0 | +1.8% | -21.961 | -21.961 | (hold, 10 ps margin included)

   clk      all registers     21974 registers, insertion  582.1 to  692.8 ps, mean  602.2 ps, skew  110.6 ps
   clk      port registers      290 registers, insertion  583.5 to  648.1 ps, mean  614.7 ps, skew   64.6 ps
   apb_clk  all registers        93 registers, insertion  249.2 to  274.1 ps, mean  262.8 ps, skew   24.9 ps
   Clock-pin slew at TT: 22222 clock pins, worst 41.5 ps, 0 over 60 ps

.. list-table::
   :header-rows: 1

   * - figure after the tree (estimates)
     - ``r4``
     - ``r5``, first tree
     - ``r5``
   * - clock-pin slew at TT, worst
     - 91.6 ps (65 pins over 60 ps)
     - 136.8 ps (197 over)
     - 41.5 ps (none over)
   * - SRAM clock pins
     - twins of one leaf, six on one input net
     - each behind its own gate
     - each behind its own gate, at the pin
   * - port-register skew
     - 59.7 ps
     - 64.8 ps
     - 64.6 ps
   * - hold buffers after the tree
     - 140
     - 50
     - 44

The stage took 26 minutes of its own hook (1,559 s). The first tree's hold
repair looked stuck (its worst endpoint, a scan input in the sequencer,
stayed at -38 ps for 3,000 iterations while the count of tried buffers
rose) and was stopped at iteration 5,920; the second run showed that the
pass ends shortly after and keeps only 44 buffers, so that stop cost a rerun
of the stage. The port-register skew, 64.6 ps on estimates against sign-off's
47.15 ps limit on extracted wires, read 59.7 ps in ``r4`` and 33 ps at its
sign-off; the latest registers (692.8 ps) belong to leaves whose drivers
were moved, whose input wires are now longer, and were not examined.
