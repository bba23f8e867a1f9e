Champlain-RBI memory map
========================

The block keeps its state in ten single-port SRAM macros. Each body-state
store has one 128-bit word a body, and the memory release has no 256x128
macro, so we split every such word over a pair of 256x64 macros. The site
frames and the type constants take one macro each. Every macro sits behind
a wrapper (``rbi_sram_256x64`` or ``rbi_sram_128x64``) and has no write
mask. Number formats are given in the Champlain-RBI specification, section
Number formats.

Each wrapper passes the macro's clock through a clock gate of its own
(``rbi_clock_gate``, instance ``u_gate``). The gate is opened by the
macro's chip enable, which comes from a register, so the macro is clocked
only on the edge that performs its access. ``scan_en`` opens every gate, so
the macros are clocked throughout scan shift. The gates came into the RTL
after run ``r4``, whose macros are clocked directly; run ``r5`` and the
release 1.1 database ``base_eco``, placed as ``r5``, have them.

Stores
------

==============  ======================  =======  ===================  ================
store           word                    shape    macros               address
==============  ======================  =======  ===================  ================
orientation     q0, q1, q2, q3          256x128  2 x fakeram_256x64   body
momentum        p0, p1, p2, p3          256x128  2 x fakeram_256x64   body
position        x, y, z, type word      256x128  2 x fakeram_256x64   body
velocity        vx, vy, vz, spare word  256x128  2 x fakeram_256x64   body
site frames     one site's offset       256x64   1 x fakeram_256x64   site-frame index
type constants  four words a type       128x64   1 x fakeram7_128x64  type x 4 + word
==============  ======================  =======  ===================  ================

The macro numbers below are those of the access port (``MACRO_ORI_LO`` to
``MACRO_TYPES`` in ``rbi_pkg``). Instance paths are those of the synthesized
hierarchy.

======  ===================================  ===============  ======================
number  instance                             master           contents
======  ===================================  ===============  ======================
0       ``u_store_ori/u_bank_lo/u_macro``    fakeram_256x64   orientation bits 63:0
1       ``u_store_ori/u_bank_hi/u_macro``    fakeram_256x64   orientation bits 127:64
2       ``u_store_mom/u_bank_lo/u_macro``    fakeram_256x64   momentum bits 63:0
3       ``u_store_mom/u_bank_hi/u_macro``    fakeram_256x64   momentum bits 127:64
4       ``u_store_pos/u_bank_lo/u_macro``    fakeram_256x64   position bits 63:0
5       ``u_store_pos/u_bank_hi/u_macro``    fakeram_256x64   position bits 127:64
6       ``u_store_vel/u_bank_lo/u_macro``    fakeram_256x64   velocity bits 63:0
7       ``u_store_vel/u_bank_hi/u_macro``    fakeram_256x64   velocity bits 127:64
8       ``u_const/u_frames/u_macro``         fakeram_256x64   site frames
9       ``u_const/u_types/u_macro``          fakeram7_128x64  type constants
======  ===================================  ===============  ======================

Body-state words
----------------

Component ``i`` of a body-state word sits in bits 32 i + 31 : 32 i. The low
bank holds bits 63:0 and the high bank bits 127:64, both at the body's
index, so a body occupies the same row of both macros of its pair.

=======  ===========  ===========  ========  ===============  ========
bits     bank, bits   orientation  momentum  position         velocity
=======  ===========  ===========  ========  ===============  ========
31:0     low, 31:0    q0           p0        x                vx
63:32    low, 63:32   q1           p1        y                vy
95:64    high, 31:0   q2           p2        z                vz
127:96   high, 63:32  q3           p3        type in 100:96   spare
=======  ===========  ===========  ========  ===============  ========

Bits 127:101 of the position word are spare. A step writes component 3 of
the position and velocity words back as it read it, because every write of
a step covers the whole 128-bit word.

Site frames and type constants
------------------------------

A site-frame word holds one site's body-frame offset. Site ``j`` of a body
uses entry (first + j) mod 256, where first comes from the type's word 0.
The rebuild lanes keep bits 62:0 of each word they read.

======  ======================
bits    field
======  ======================
20:0    dx
41:21   dy
62:42   dz
63      spare
======  ======================

Type ``t`` takes entries 4 t to 4 t + 3 of the type-constant macro, so the
32 types fill its 128 rows.

=====  ==========  =====  ===============================
word   entry       bits   field
=====  ==========  =====  ===============================
0      4 t         31:0   inverse mass
0      4 t         35:32  site count
0      4 t         47:40  first site-frame index
1      4 t + 1     31:0   inverse moment 1
1      4 t + 1     63:32  inverse moment 2
2      4 t + 2     31:0   inverse moment 3
3      4 t + 3     63:0   spare, never read by a step
=====  ==========  =====  ===============================

Bits of word 0 and word 2 that the table does not name are spare.

APB windows
-----------

Every APB memory access moves one 32-bit word. The address selects a macro,
a row and a 32-bit half of that row. The windows are those of the
Champlain-RBI interface, section Register map.

==============  ==================  ===============  ==========  ========
store           window              macro            row         half
==============  ==================  ===============  ==========  ========
orientation     0x4000 to 0x4FFF    0 + addr[3]      addr[11:4]  addr[2]
momentum        0x5000 to 0x5FFF    2 + addr[3]      addr[11:4]  addr[2]
position        0x6000 to 0x6FFF    4 + addr[3]      addr[11:4]  addr[2]
velocity        0x7000 to 0x7FFF    6 + addr[3]      addr[11:4]  addr[2]
site frames     0x8000 to 0x87FF    8                addr[10:3]  addr[2]
type constants  0x9000 to 0x93FF    9                addr[9:3]   addr[2]
==============  ==================  ===============  ==========  ========

For body state the macro number is {addr[13:12], addr[3]}, and component
``i`` of body ``b`` at 0x4000 + 16 b + 4 i lands in bank i[1], half i[0].
For example, z of body 5 (0x6058) is the low half of row 5 of
``u_store_pos/u_bank_hi``.

``rbi_regs`` sees the raw outputs of all ten macros as one 640-bit bus, with
macro ``m`` in bits 64 m + 63 : 64 m. The bank select takes the 32 bits at
32 (2 m + half) into the APB read data register (``rsp_rdata``).

An APB write is a read-modify-write of its 64-bit half, because the macros
have no write mask. The access sequence in ``rbi_regs`` runs on the core
clock:

=========  ============================================================
state      action
=========  ============================================================
READ       macro number and row go to the stores' address registers
LATENCY    the addressed macro reads the row
CAPTURE    the bank select loads the selected half into ``rsp_rdata``
MERGE      the write word is formed from ``rsp_rdata`` and the APB data
WRITE      the write word goes to the addressed macro
=========  ============================================================

A read ends after CAPTURE. For a write the select takes the half that is
not addressed (addr[2] inverted), which is the word to keep. The store
drives the 64-bit write word on the data pins of both banks and enables only
the addressed macro. Memory access during a step is refused as the
Champlain-RBI interface states in section APB transfers.

The table below counts core clock edges from the edge on which
``rbi_apb_cdc`` raises ``req_valid``. A memory write reaches the macro on
edge 7: the five states take edges 1 to 5, and the store's address and
control register adds one more, as it does for every access. A memory read
answers on edge 4 and a register access on edge 1, and the acknowledge
toggles one edge after the answer.

======  ============================================================================================
edge    memory write
======  ============================================================================================
0       ``req_valid`` rises, and ``rbi_regs`` decodes the request in the cycle after it
1       READ: ``acc_valid``, ``acc_macro`` and ``acc_addr`` are registered
2       the store's address and control register loads the row and the enable
3       the macro reads the row
4       ``rsp_rdata`` takes the half to keep through the bank select
5       ``acc_wdata`` holds the merged word, with ``acc_valid`` and ``acc_write``
6       the store's register loads row, enable, write and both banks' data, and ``rsp_valid`` rises
7       the macro writes, and the acknowledge toggles
======  ============================================================================================

The clock crossing hides these cycles. The request toggle takes two
synchronizer flops and the ``req_valid`` flop on ``clk``, so a write
toggles the acknowledge at most ten core cycles (9.4 ns) after the request
toggle and a register access five. Both fit within one ``apb_clk`` period
at the rated clocks, and the acknowledge then passes two ``apb_clk`` flops,
so a write ends after the same wait states as a register access, or at most
one ``apb_clk`` cycle later. The APB side holds one transfer and the core takes no new request
until it has answered, so no later access overlaps a write.

Read paths
----------

Both read paths start from the store's own address and control register.

Engine body-state read. A pair is read whole in one cycle. ``rbi_store``
has one address and control register for the pair (``address``,
``enable_low``, ``enable_high`` and ``write``) that drives both macros. The
sequencer raises ``read_request`` in cycle n, and at the end of n the
register loads the row and raises both enables together. Both macros take
the row at the end of n + 1, the pair's read phase in the slot table
(Champlain-RBI specification, section Units and throughput). At the end of
n + 2 the 128-bit read data register (``read_data``) loads both outputs side
by side, {high, low}, under its load enable (``capture[1]``). Nothing else
lies in front of it, so the engine's read has no bank select. The timed path
is one cycle from the macro clock through its output and the channel wire to
that register. Orientation, momentum and velocity share one read address,
and the position store has its own for the prefetch. The read data
registers are placed by the placer, not fixed. In ``base_eco`` their
median positions lie 3 to 6 um below the macro row (y 126.5 um): in their
channels for the velocity, orientation and momentum pairs, and under the
position pair's high bank, 4 um east of its channel, for the position
pair.

APB read. The same address and control registers drive the macro. The bank
select sits in the register file, ``rbi_regs``, in front of ``rsp_rdata``.
It is a 32-bit select over the 20 halves of the 640-bit bus, steered by the
registered macro number and half (``acc_macro`` and ``access_half``), so
the macro's output crosses it into ``rsp_rdata`` in one cycle. In
``base_eco`` ``rsp_rdata`` lies just south of the orientation pair (x 98 to
112 um, y 110 to 115 um), as in ``r4``. The select therefore gathers from
the position pair, about 90 um to the west of that register, to the
constants column, about 180 um to its east.

Read slack
----------

The macro timing views are typical only and are derated by 10% in the
constraints, so every figure here is an estimate.

=============================  ==================  ==================  ========
path kind                      worst setup (SS)    worst hold (SS/FF)  run
=============================  ==================  ==================  ========
engine read, any macro         +590.0 ps           +97.5 ps            base_eco
engine read, body-state pairs  +590.0 ps           +97.5 ps            base_eco
APB bank select, any macro     +215.6 ps           +189.2 ps           base_eco
APB bank select, body state    +215.6 ps           +189.2 ps           base_eco
=============================  ==================  ==================  ========

The figures are the worst over the macros from ``make memory-slack
FLOW_VARIANT=base_eco``, run by ``make signoff`` on the release 1.1
database (a clean clone's run after the ECO stage), with the flow's own
extraction of the final layout. The table
below gives each macro. The engine's read of a constants macro ends in the
site offsets or the type word register of ``rbi_const``, not in a pair's
read data register.

=================================  ============  ============  ===========  ===========
macro                              engine setup  engine hold   APB setup    APB hold
=================================  ============  ============  ===========  ===========
``u_store_pos/u_bank_lo/u_macro``  +601.4 ps     +165.4 ps     +215.6 ps    +246.8 ps
``u_store_pos/u_bank_hi/u_macro``  +590.0 ps     +97.5 ps      +283.2 ps    +201.9 ps
``u_store_vel/u_bank_lo/u_macro``  +613.6 ps     +99.5 ps      +274.6 ps    +218.1 ps
``u_store_vel/u_bank_hi/u_macro``  +615.1 ps     +116.6 ps     +267.9 ps    +218.4 ps
``u_store_ori/u_bank_lo/u_macro``  +632.8 ps     +141.4 ps     +375.8 ps    +189.2 ps
``u_store_ori/u_bank_hi/u_macro``  +633.3 ps     +141.7 ps     +352.8 ps    +197.2 ps
``u_store_mom/u_bank_lo/u_macro``  +608.2 ps     +171.1 ps     +274.3 ps    +212.1 ps
``u_store_mom/u_bank_hi/u_macro``  +594.1 ps     +168.2 ps     +217.0 ps    +225.2 ps
``u_const/u_frames/u_macro``       +601.9 ps     +127.0 ps     +250.9 ps    +237.5 ps
``u_const/u_types/u_macro``        +627.9 ps     +155.2 ps     +223.5 ps    +248.6 ps
=================================  ============  ============  ===========  ===========

Setup is at SS and hold the worse of SS and FF, all in ``base_eco``. In
``r4``, without the clock gates, the worst figures were +476.8 and
+89.6 ps for engine reads and +71.2 and +235.7 ps for the APB bank select,
with the constants macros the tightest on APB setup (+71.2 and +79.4 ps).
In ``base_eco`` every macro has at least +215.6 ps there. The causes of that
change were not traced path by path.

Floorplan
---------

In the kit's abstracts fakeram_256x64 is 16.72 x 42.0 um and
fakeram7_128x64 is 16.72 x 21.6 um, with every signal pin on M4 along the
west edge. The macro placement finds each macro by master and instance name
and fixes it.

- The eight body-state macros stand along the north edge, flush with the core
  top, in four pairs from the west: position, velocity, orientation,
  momentum.
- In each pair the low bank is mirrored (MY) and the high bank is not (R0),
  so both face their pins into a 10 um channel between them. Neighbouring
  pairs stand back to back.
- Each step along the row is rounded up to whole 0.054 um sites, so a pair
  takes 26.73 + 16.74 = 43.47 um and the row 173.88 um from the west core
  edge.
- The site-frame macro stands over the type-constant macro at the north-east
  corner, both R0, with pins west into their own channel. Placement stops
  with an error if that channel is narrower than 10 um.
- The type-constant macro stands 2.16 um below the site-frame macro. In runs
  ``r1``, ``r2`` and ``r4`` the two abutted, and the router left an M4
  spacing marker at the type-constant macro's top-left pin. The gap has not
  been routed yet.
