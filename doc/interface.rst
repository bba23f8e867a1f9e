Champlain-RBI interface
=======================

The block has two clock domains. ``clk`` runs the integrator, the stores and
the register file. ``apb_clk`` runs only the APB slave, which hands each
transfer to the core side through a toggle handshake. All numbers and rules
that a testbench needs are given here once. Number formats and arithmetic are
in the specification, sections Number formats and Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``site_valid``, ``site_data``
     - in
     - 1, 200
     - clk
     - site record
   * - ``site_ready``
     - out
     - 1
     - clk
     - site record accepted when valid and ready are both high
   * - ``pos_valid``, ``pos_data``
     - out
     - 1, 112
     - clk
     - position record
   * - ``pos_ready``
     - in
     - 1
     - clk
     - position record taken when valid and ready are both high
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - apb_clk
     - APB control
   * - ``apb_addr``, ``apb_wdata``
     - in
     - 16, 32
     - apb_clk
     - byte address, write data
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - out
     - 32, 1, 1
     - apb_clk
     - read data, end of transfer, error
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     -
     - scan shift enable and chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs

``scan_en`` must be low in functional operation. Without scan chains stitched
(the RTL), ``scan_out`` is 0.

``apb_clk`` may stop while no transfer is under way, and ``clk`` while no
step runs and no transfer is under way. Both clocks must run while either
reset is low.

Records
-------

.. list-table:: Site record ``site_data``
   :header-rows: 1

   * - bits
     - field
   * - 199:192
     - body index
   * - 191:160, 159:128, 127:96
     - site position z, y, x (F20, nm)
   * - 95:64, 63:32, 31:0
     - site force z, y, x (F12, kJ/mol/nm)

.. list-table:: Position record ``pos_data``
   :header-rows: 1

   * - bits
     - field
   * - 111:104
     - site number within the body, 0 to count - 1
   * - 103:96
     - body index
   * - 95:64, 63:32, 31:0
     - site position z, y, x (F20, nm)

During a normal step the block takes, for body ``n``, as many site records as
the type of ``n`` has sites, in the order of its site frames. Bodies come in
index order. A record whose body field is not the body expected is used as
the expected body's next site and sets ``SITE_ERR``. Records that the step
does not need are still accepted while it runs, and are dropped and set
``SITE_ERR``. ``site_ready`` is low while no normal step runs. A record that
has not been accepted may be withdrawn or changed.

Position records leave by body, then by site number. ``pos_valid`` stays high
with ``pos_data`` unchanged until the record is taken. The output can send a
record every cycle. ``pos_ready`` may fall for any number of cycles, and no
record is lost or repeated. Throughput is one body every 20 cycles at four
sites a lane (eight sites a body with two lanes), with the site source and
the position sink each keeping up a body's site count of records every 20
cycles or faster. ``BUSY`` falls one ``clk`` cycle after the step's last
position record is taken.

Register map
------------

APB addresses are byte addresses, and ``apb_addr[1:0]`` is ignored. Every
register and memory word is 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52424901
     - block and version
   * - 0x0004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``STEP`` starts a normal step, bit 1 ``REBUILD`` a rebuild step
       (it wins over bit 0); reads 0
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY`` (RO), bit 1 ``SITE_ERR`` (W1C), bit 2 ``ANGLE_ERR``
       (W1C), bits 15:8 ``SITE_ERR_BODY``, bits 23:16 ``ANGLE_ERR_BODY``
   * - 0x000C
     - ``BODY_COUNT``
     - RW
     - 0
     - bits 8:0, bodies in a step, 0 to 256; a written value above 256 (all 32 bits compared, unsigned) is stored as 256
   * - 0x0010
     - ``STEP_COUNT``
     - RO
     - 0
     - bits 15:0, normal and rebuild steps ended since the core reset, wrapping
   * - 0x4000 to 0x4FFF
     - orientation
     - RW
     -
     - body ``b`` component ``i`` (q0 to q3) at 0x4000 + 16 b + 4 i
   * - 0x5000 to 0x5FFF
     - momentum
     - RW
     -
     - p0 to p3, as above
   * - 0x6000 to 0x6FFF
     - position
     - RW
     -
     - x, y, z, then the type word, as above
   * - 0x7000 to 0x7FFF
     - velocity
     - RW
     -
     - vx, vy, vz, then a spare word, as above
   * - 0x8000 to 0x87FF
     - site frames
     - RW
     -
     - entry ``e`` bits 31:0 at 0x8000 + 8 e, bits 63:32 at + 4
   * - 0x9000 to 0x93FF
     - type constants
     - RW
     -
     - entry ``a`` bits 31:0 at 0x9000 + 8 a, bits 63:32 at + 4

Any other address ends the transfer with ``apb_slverr``. Writes to ``ID`` and
``STEP_COUNT`` are ignored and end with OKAY. Memories are not reset. Bits
that the map does not name read as 0 and are ignored when written, except
that a ``BODY_COUNT`` write compares all 32 bits.

A record with a wrong body field sets ``SITE_ERR``, and a sub-rotation with
``|zeta| > 1/8`` sets ``ANGLE_ERR``, before that body's first position record
leaves. A record beyond what the step needs sets ``SITE_ERR`` when it
reaches the head of the input buffer. That is before ``BUSY`` falls, except
for a record accepted in the last three ``clk`` cycles of the step, whose
flag can follow the fall of ``BUSY`` by up to three ``clk`` cycles. Software
that polls ``BUSY`` therefore reads ``STATUS`` once more for the flags.

``SITE_ERR_BODY`` and ``ANGLE_ERR_BODY`` hold the body of the first error
after the flag was last clear, and keep it when the flag is cleared. For a
record with a wrong body field ``SITE_ERR_BODY`` is the body expected; for a
record beyond what the step needs it is the record's own body field. A
write of 1 clears a flag. An error in the same cycle as
the clearing write leaves the flag set, with the new body.

Memory contents
---------------

.. list-table::
   :header-rows: 1

   * - store
     - entry
     - bits
   * - orientation, momentum
     - body
     - component ``i`` in bits 32 i + 31 : 32 i
   * - position
     - body
     - x, y, z in words 0 to 2; type in bits 100:96 (word 3, bits 4:0)
   * - velocity
     - body
     - vx, vy, vz in words 0 to 2; word 3 spare
   * - site frames
     - site-frame index
     - dx 20:0, dy 41:21, dz 62:42, bit 63 spare (F20, nm)
   * - type constants, word 0 (entry 4 t)
     - type ``t``
     - inverse mass 31:0 (F30), site count 35:32, first site-frame index 47:40
   * - type constants, word 1 (entry 4 t + 1)
     - type ``t``
     - inverse moment 1 in 31:0, inverse moment 2 in 63:32 (F22)
   * - type constants, word 2 (entry 4 t + 2)
     - type ``t``
     - inverse moment 3 in 31:0
   * - type constants, word 3 (entry 4 t + 3)
     - type ``t``
     - spare

A step writes word 3 of the position and velocity entries back unchanged.
Axis 1 of a type must be its axis of largest moment. The site count must lie
between 1 and the build's maximum (four a site lane, eight with two lanes);
site ``j`` of a body uses site-frame entry (first + j) mod 256.

APB transfers
-------------

A transfer is the usual APB setup and access phase. ``apb_ready`` stays low
until the core side has answered, so every transfer has wait states. Each
access reads or writes one 32-bit word. A write to a memory is a
read-modify-write of its 64-bit half, so any order of partial writes leaves
the other words of an entry intact. The core side acknowledges such a write
seven ``clk`` cycles after it takes the request, and a register access two,
both within one ``apb_clk`` period at the rated clocks, so a memory write
then has the wait states of a register access or at most one ``apb_clk``
cycle more.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - memory access, ``CONTROL`` write or ``BODY_COUNT`` write while
       ``BUSY``
     - ``apb_slverr``, nothing changes
   * - ``STATUS`` write or any register read while ``BUSY``
     - served normally
   * - ``CONTROL`` write with no start bit
     - OKAY, nothing changes
   * - step started with ``BODY_COUNT`` 0
     - the step ends at once and ``STEP_COUNT`` counts it
   * - unmapped address
     - ``apb_slverr``, nothing changes
   * - two transfers to one address
     - served in order; the APB side holds one transfer at a time

Every transfer that ends with OKAY was served once. A transfer that ends with
``apb_slverr`` for any reason but a core reset changed nothing.

Resets
------

Each reset is active low and asserted asynchronously at its port. Inside the
block each reset passes through two flops of its own clock, assertion as well
as release, and then acts as a synchronous reset. Either reset also clears the
handshake state on both sides, so no reset causes an access.

The minimum length of each reset is six periods of the slower clock, 60 ns
at the rated clocks. It leaves margin over the two synchronizer flops of
either clock, and the crossing holds each reset for the other side until
that side's echo returns, so the other side always sees it.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Core registers return to their reset values and a running step is
       abandoned; store contents stay. ``site_ready`` and ``pos_valid`` are
       low from the third ``clk`` edge after ``rst_n`` falls (two synchronizer flops, then the port flop) until the step
       after the reset. A transfer that the APB side has handed to the core
       ends with ``apb_slverr`` if the reset reaches the APB side before the
       core's answer does. The reset takes two ``clk`` flops and the
       reset-out flop, then two ``apb_clk`` flops and the ``apb_ready``
       register, so a reset that arrives after the core has answered can no
       longer end the transfer, which then ends normally with its effect.
       A write that ends with ``apb_slverr`` may or may not have taken
       effect, and software must write that word again. A transfer that starts while the core is in reset waits, with
       ``apb_ready`` low, until the core is out of reset, and is then served.
   * - ``apb_rst_n`` alone
     - ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are 0 from the third
       ``apb_clk`` edge after ``apb_rst_n`` falls (two synchronizer flops,
       then the output register) until the APB side is out of reset. The
       synchronized reset reaches the APB side only at that edge, so a
       transfer under way when ``apb_rst_n`` falls, or started in the next
       two ``apb_clk`` cycles, either ends normally, with ``apb_ready`` high
       before the third edge, or is dropped. One started in those cycles is
       always dropped, and a dropped write may or may not take effect.
       Steps and streams go on.
   * - both
     - Both of the above.

An access in the first ``apb_clk`` cycle after either reset ends is served
normally, after wait states.
