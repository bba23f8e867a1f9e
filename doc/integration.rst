Champlain-RBI integration notes
===============================

Champlain-RBI is one flat block, ``rbi``, of 307.152 x 170.64 um on ASAP7.
It holds ten SRAM macros, eight in four pairs along the north edge and two
in a column at the north-east corner, with the logic below them. Site
records enter on the west edge, positions leave on the east, and APB,
clocks, resets and scan sit on the south edge. Signals use M1 to M7, a third
of the M7 tracks stay free for the tile's broadcast, and M8 and M9 carry
power, with the block's supply pins on M9.

Figures below come from the sign-off of the current layout's variant
``base_eco`` (the routed database after the ECO stage, built from the RTL
of a7864bf) at 0b59b6d, which passed every check, unless a row says
otherwise. What
each port does is specified in the Champlain-RBI interface, and the
memories in the Champlain-RBI memory map.

Pins
----

Every signal pin is a 0.4 um stub at the outline. The flow places them by
query (``flow/pins.tcl``):

- ``site_valid``, ``site_ready`` and ``site_data`` on the west edge below
  the macro row, spread evenly and alternating between M4 and M6
- ``pos_valid``, ``pos_ready`` and ``pos_data`` on the east edge below the
  macro column, in the same way
- everything else on the south edge on M5, with ``clk``, ``rst_n`` and
  ``scan_en`` at the middle, APB to the west of them, and the ``scan_in`` and
  ``scan_out`` pair of each chain under that chain's eighth of the core

The tables below are generated from the routed database by
``scripts/pin_table.tcl``, which also writes the full list at the end of
these notes.

.. include:: pins.rst

Clocks
------

The budgets of the ports are set against the mean clock arrival at the port
registers, so the top needs that arrival for each clock. ``clk`` has
one tree from its south pin, and ``apb_clk`` has its own.

.. list-table:: Clock arrival at the port registers, run ``base_eco``
   :header-rows: 1

   * - clock
     - period
     - after the tree, SS (clock report)
     - routed, mean at SS / TT / FF (sign-off)
     - port-register skew, SS / TT / FF (sign-off)
   * - ``clk``
     - 943 ps
     - 618.8 to 685.8 ps, mean 652.7 ps
     - 558.2 / 420.8 / 343.9 ps
     - 46.1 / 45.3 / 47.0 ps, limit 47.15 ps
   * - ``apb_clk``
     - 10 ns
     - 281.3 to 297.4 ps, mean 290.1 ps
     - 237.0 / 172.6 / 137.3 ps
     - 17.4 / 15.3 / 14.0 ps, limit 500 ps

The clock report (``make clock-report``) reads the tree's database with
placement parasitics. Over all registers it gave ``clk`` 614.3 to 692.5 ps
and ``apb_clk`` 273.6 to 297.4 ps (``base``).
The port-register skew is the largest distance of a port register's
arrival from the mean; at FF it is 47.0 ps against 47.15 ps, with
``u_site_in/input_record[2]`` the latest. Sign-off reads the routed database with
extracted parasitics. The two clocks are asynchronous, and the block times
the handshake between them with a one-period bound and no hold check
(``constraints/func.sdc``). In scan shift both clocks run at 10 ns, in phase.

145 clock gates stop idle units: 135 on register groups and one in each
SRAM wrapper, opened by the macro's chip enable and placed at the macro's
clock pin. Every gate opens on ``scan_en``. Clock-pin slew at TT is at most
45.4 ps (limit 60 ps).

Resets
------

``rst_n`` resets the core and ``apb_rst_n`` the APB slave. Both are active
low and asynchronous at the port. Each passes through two flops of its own
clock, for assertion and release alike, and then acts as a synchronous
reset, so its clock must run while it is low. Each side sends its reset to
the other and holds it until the other side's echo returns.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - effect
   * - ``rst_n``
     - ``clk``
     - six periods of the slower clock (60 ns at the rated clocks), both
       clocks running
     - Core registers return to their reset values and a running step is
       abandoned. ``site_ready`` and ``pos_valid`` are low from the third
       ``clk`` edge. The memories keep their contents.
   * - ``apb_rst_n``
     - ``apb_clk``
     - six periods of the slower clock (60 ns at the rated clocks), both
       clocks running
     - The APB side drops any transfer still open at the third
       ``apb_clk`` edge and holds ``apb_ready``, ``apb_slverr`` and
       ``apb_rdata`` at 0. Steps and streams go on.

At power-up the chip must assert both resets, with both clocks running, for
at least the minimum length. The order of release is free, because neither
side starts or serves a transfer until every reset it sees has ended. The
core reset is needed at power-up even when only APB will be used. The APB reset clears the handshake on both
sides, but not the sequencer, the register file's access sequence or the
store controls. These start unknown, so without a core reset the block could
start a step of its own, drive the streams and write the macros. The
memories are never reset, so software loads body state, site frames and type
constants before the first step. An access in the first ``apb_clk`` cycle
after either reset ends is served normally.

Port budgets
------------

The budgets are the specification's, against the mean clock arrival at the
port registers. The slacks are the worst over the ports of each row, with
extracted parasitics and 5% derates, from the timing tables of the
sign-off named in the caption; ``scripts/port_slack.py`` writes the table
below from them. Sign-off keeps the worst path at each endpoint, so a port
whose path is not the worst at its endpoint is missing from a cell, and its
own slack is larger.

.. include:: port_slack.rst

Every budget is met at every corner. ``apb_enable`` is not read, and
``scan_en`` is held low in the functional mode. In scan shift every port
has 4.5 ns against a 10 ns clock; the worst setup there is ``scan_en`` into
the clock gates' test enables.

APB
---

The APB slave runs on ``apb_clk`` and hands one transfer at a time to the
core through a toggle handshake, so every transfer has wait states.
Addresses are byte addresses, ``apb_addr[1:0]`` is ignored, and every
access moves one 32-bit word. The fields are given in the Champlain-RBI
interface, section Register map.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
   * - 0x0000
     - ``ID`` (0x52424901)
     - RO
   * - 0x0004
     - ``CONTROL``, starts a normal or a rebuild step
     - WO
   * - 0x0008
     - ``STATUS``, busy and the two error flags
     - RO, W1C
   * - 0x000C
     - ``BODY_COUNT``
     - RW
   * - 0x0010
     - ``STEP_COUNT``
     - RO
   * - 0x4000 to 0x7FFF
     - orientation, momentum, position and velocity, 16 bytes a body
     - RW
   * - 0x8000 to 0x87FF
     - site frames, 8 bytes an entry
     - RW
   * - 0x9000 to 0x93FF
     - type constants, 8 bytes an entry
     - RW

Any other address ends with ``apb_slverr``. While a step runs (``BUSY``),
memory access and writes to ``CONTROL`` and ``BODY_COUNT`` end with
``apb_slverr`` and change nothing. A memory write is a read-modify-write of
its 64-bit half. The core acknowledges it seven core cycles after taking
the request, within one ``apb_clk`` period at the rated clocks, so the clock
crossing hides it (Champlain-RBI memory map, section APB windows).

A core reset affects APB as follows:

- A transfer that starts while the core is in reset waits with
  ``apb_ready`` low until the core is out of reset, and is then served.
- A transfer already handed to the core when a core reset arrives ends with
  ``apb_slverr``. If it was a write, it may or may not have taken effect,
  and software must write that word again.
- Any other transfer that ends with ``apb_slverr`` changed nothing.

M7 reservation
--------------

The top owns a third of the M7 tracks for the inter-tile broadcast. The
floorplan (``flow/reserve_m7.tcl``) draws them as vertical stripes of M7
blockage over the full height. The width of the block over a 20 um target
pitch gives the stripe count, and each stripe holds a third of the tracks
of its pitch. That is 15 stripes of 107 tracks, one every
319 tracks (20.416 um), 1,605 of the 4,799 tracks (33.4%). The table under
Pins gives each stripe.

No shape of the block lies in a stripe. The floorplan check holds the
supply wires and pins to that on the placed database, and a search of the
routed DEF of ``r4`` found no M7 wire and no via pad on M7 in a stripe. The
block uses little M7 of its own, the via stacks from M6 to M8 outside the
stripes and 3,219 um of signal wire (``base_eco``; 0.86% of the layer at
global route). The LEF abstract leaves M7 open over the stripes,
and its check passes on ``base_eco`` (Views).

Power
-----

The block takes VDD and VSS on its M9 straps, which run north to south over
the full height and are its only supply pins. The table under Pins gives
those of ``base_eco``: 15 straps of each net, 2.0 um wide and 20.4 um
apart (``flow/pdn.tcl``), VSS and VDD alternating 10.2 um apart, with the
first VSS strap centred 4.68 um and the first VDD strap 14.88 um from the
west edge.

The drop analysis assumes the tile's bumps on those straps
(``scripts/power_sources.py``, which writes the ``[power]`` sources of
``signoff/rbi.toml``). Each strap has one bump every 43.2 um, with
neighbouring straps of a net offset by half that, so a rail's bumps are 29.7
um from their nearest neighbours. Each bump is one ideal feed point at its
centre, 60 of each net. The
chip's own drop to those points adds to the block's, so the chip's budget
for its grid must leave the block its 2.5% per rail.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power on the workload, TT
     - 39.4 mW, of which the ten macros 26.6 mW, clock 6.7 mW and leakage
       1.5 mW
     - ``base_eco``
   * - static drop, 2.5% limit per rail
     - VDD 0.70% (4.90 mV, at ``u_store_pos/u_bank_lo``), VSS 1.20%
       (8.37 mV, at ``u_const/u_types``)
     - ``base_eco``

The workload is the bench's sustained run at 1.06 GHz. The macros' power is
what their Liberty gives plus 2.5 mW for each macro, the specification's
estimate from an abstract model, so the macro power and the drop are
estimates and err high. ``r4``, without the SRAM clock gates, drew 66.8 mW,
of which the macros 54.8 mW; the gates stop the clock energy that the
macros' Liberty charges on every edge.

Scan
----

Full scan uses eight chains of equal length, stitched by location after
global placement (``flow/scan_stitch.tcl``). Chain ``c`` takes the next
strip of flops from the west, runs north along the strip's west half and
back south along its east half, and begins and ends at ``scan_in[c]`` and
``scan_out[c]``, which stand side by side on the south edge under the
middle of the ``c``-th eighth of the outline. The ``apb_clk`` flops head
chain 3, followed by a lockup latch on ``apb_clk`` (``scan_lockup_3``, a
DLLx1 cell) before the ``clk`` flops. The four flops of the two reset
synchronizers are left off the chains, and no chain ends on a
synchronizer's first stage.

.. list-table:: Chains of the final database of ``base_eco`` (``make scan-shift-final``)
   :header-rows: 1

   * - chains
     - flops each
     - lockup latch
     - ``scan_out`` against ``scan_in``
   * - 0, 4
     - 2,757
     - none
     - inverted
   * - 1, 2, 5, 6, 7
     - 2,758
     - none
     - not inverted
   * - 3
     - 2,758
     - one
     - not inverted

Every flop passes on its inverted output, so a chain of odd length inverts.
The chains were traced on the final database, where they also hold 3,424
buffers (2,672 of them HB4xp67 hold buffers, the rest port and repair
buffers), and the shift simulation passed on all eight, both on the
database's shift cone and on the whole final netlist.

Shift mode (``constraints/shift.sdc``) has ``scan_en`` high, which also
opens every clock gate, and both clocks at 10 ns (100 MHz) from the tester,
in phase. Paths between the clocks are timed as synchronous, the lockup
latch included, except the handshake's functional crossings, which keep a
10 ns bound. Every port has 4.5 ns in and out. The constraints hold the
scan flops' SE pins at 1 and leave ``scan_en`` free at the clock gates,
because a gate whose SE is held at 1 passes only the falling clock edge in
the timer. Every gate then passes both edges, every flop is clocked, and
``scan_en`` is timed into each gate's SE. ``scan_en`` must be low in
functional operation. The macros are clocked during shift and their chip
and write enables come from scan flops, so their contents do not survive
scan.

Views
-----

``make views`` writes the hand-off views of a routed run:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed and filled layout
   * - LEF abstract
     - outline, signal pins, M9 supply pins and blockages, with M7 open over
       the 15 reserved stripes
   * - Liberty timing abstract
     - port timing of the functional mode at SS, TT and FF
   * - netlists
     - the routed block in Verilog, once without the physical-only cells and
       once with them and the supply connections
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - the functional and the shift mode, and the functional mode without
       ``set_driving_cell``, from which the timing abstracts are written

Each view comes from the signed-off database, and ``make signoff`` writes
them after the verdict. Two checks run with every ``make views``:

- The LEF check parses the abstract and fails if an M7 blockage or pin
  touches a reserved stripe, if a stripe is not open from the south edge to
  the north edge, or if M1 to M6 and M8 are not blocked over the block.
  Each opening is 0.072 um wider than its stripe on both sides, the spacing
  that a wide M7 shape needs from a thin wire.
- The abstract check compares every port arc of each Liberty abstract
  (setup and hold at the ``site_`` inputs, ``pos_ready`` and the APB inputs,
  clock to output at ``site_ready``, the ``pos_`` outputs and the APB
  outputs) with the block's own timing on the extracted design at the same
  corner, without derates, input drivers or output loads. Arcs must agree
  within 1 ps. On ``base_eco`` all 1,208 arcs agreed within 0.002 ps at
  each corner, and the LEF check found its 15 stripes open over the full
  height. Each check also ran on a wrong input and failed, as it must: the
  LEF before its stripes were opened (31 failures) and the SS abstract
  against the FF timing (1,202 failures).

The timing abstract keeps only the latest clock to output of each port. On
``base_eco`` the block's earliest output arrival came up to 29.7 ps (SS),
21.7 ps (TT) and 17.3 ps (FF) before that figure (the check reports the
amount, not the port), so a hold check at the top on these outputs must
allow that much. The abstracts model the functional mode only; scan ports are present
but not timed.

Open items
----------

Nothing is pending for ``rbi``. What the chip team should know:

- The margins that decide a top's own checks are thin at the block's edge:
  hold at FF +1.1 ps inside the block (a top that times the block flat may
  see 4 to 6 ps less), port-register skew 47.0 ps at FF against 47.15 ps,
  ``site_data`` setup +21.8 ps at SS and port hold +5.9 ps at FF (APB
  inputs). Setup inside the block is +11.4 ps at SS, and the worst slew at
  SS is 300.7 ps against 320 ps.
- The hold margin ECO (``make eco-hold``) ran only on release 1.2's
  database, where its first attempt raised hold at FF to +6.64 ps and
  lowered setup below release 1.2's; it has not run on the current layout
  (run record Hold margin ECO).
- The SRAM timing and power views are typical only, so every path through a
  macro and the macro power (26.6 of 39.4 mW) are estimates.

Pin list
--------

.. include:: pin_list.rst
