Champlain-RBI memory map
========================

The block keeps its state in ten single-port SRAM macros. Each body-state
store has one 128-bit word a body, and the memory release has no 256x128
macro, so we split every such word over a pair of 256x64 macros. The site
frames and the type constants take one macro each. Every macro sits behind
a wrapper (``rbi_sram_256x64`` or ``rbi_sram_128x64``) and has no write
mask. Number formats are given in the Champlain-RBI specification, section
Number formats.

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

Read paths
----------

Both read paths start from the store's own address and enable registers.

Engine body-state read. The sequencer raises the read in cycle n. The
address and enable registers load at the end of n, and the macro takes the
row at the end of n + 1, its read phase in the slot table (Champlain-RBI
specification, section Units and throughput). The 128-bit read data
register of ``rbi_store`` loads at the end of n + 2. The timed path is one
cycle from the macro clock through its output and the channel wire to that
register. Orientation, momentum and velocity share one read address, and
the position store has its own for the prefetch. Note that the register
takes both banks side by side, {high, low}, with only its load enable in
front of it, so no bank select lies in this path.

APB read. The same registers drive the macro, and its output crosses the
bank select into ``rsp_rdata`` in one cycle. The select gathers all ten
macros, so this path spans the whole macro row.

Read slack
----------

The macro timing views are typical only and are derated by 10% in the
constraints, so every figure here is an estimate.

=======================  ==================  ==================  ======
path kind                worst setup (SS)    worst hold (SS/FF)  run
=======================  ==================  ==================  ======
engine read, any macro   +476.8 ps           +89.6 ps            r4
APB bank select          +71.2 ps            +235.7 ps           r4
=======================  ==================  ==================  ======

The figures are the worst over the ten macros from ``make memory-slack``
on the routed layout of run ``r4``, with the flow's own extraction. In
``r2`` they were +481.8 and +150.4 ps for engine reads and +118.8 and
+300.7 ps for the APB bank select; in ``r4`` each macro has a clock buffer
of its own and the constants macros are clocked up to 90 ps after the
register median, which takes that much from the APB bank select's setup
margin.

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
