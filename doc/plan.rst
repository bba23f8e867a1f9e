Champlain-RBI specification
===========================

Champlain-RBI integrates the rigid bodies of one tile's home box. Every step
it takes the site forces of each body, kicks the body's conjugate quaternion
momentum and velocity, turns the body through five sub-rotations, moves its
center of mass and sends out the rebuilt site positions. A tile holds up to
256 bodies of up to 32 types. The block is one flat level, ``rbi``, built in
ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros.

The integrator is leapfrog. Velocity and momentum are held at half steps,
position and orientation at whole steps. A normal step of body ``n`` is:

#. reduce the site records of ``n`` to the net force ``F`` and the lab-frame
   torque ``tau`` about the old center of mass ``R``
#. kick: ``v += dt F / m`` and ``p += 2 dt (0, tau) q``
#. free rotation by five sub-rotations about the principal axes 3, 2, 1, 2, 3
   with steps ``dt/2, dt/2, dt, dt/2, dt/2``
#. drift: ``R += dt v``
#. rebuild each site ``r = R + A(q)^T d`` from the new orientation and the
   type's body-frame site offsets ``d``, and send it out

We use the units of the force field (nm, ps, amu, kJ/mol), so force is in
amu nm/ps^2 and no unit constant appears. The time step is a build constant,
``dt`` = 0.002 ps.

Conventions
-----------

A quaternion is ``q = (q0, q1, q2, q3)``. The rotation matrix ``A(q)`` takes
lab-frame vectors to the body frame, so a body-frame offset ``d`` lies at
``A(q)^T d`` in the lab frame.

.. code-block:: text

   A = | q0²+q1²-q2²-q3²   2(q1q2+q0q3)      2(q1q3-q0q2)    |
       | 2(q1q2-q0q3)      q0²-q1²+q2²-q3²   2(q2q3+q0q1)    |
       | 2(q1q3+q0q2)      2(q2q3-q0q1)      q0²-q1²-q2²+q3² |

The conjugate momentum is ``p = 2 S(q) (0, L)`` with ``L`` the angular
momentum in the body frame, and ``S(q) x`` is the quaternion product ``q x``.
The permutations of the sub-rotations are

.. code-block:: text

   P1 q = (-q1,  q0,  q3, -q2)
   P2 q = (-q2, -q3,  q0,  q1)
   P3 q = (-q3,  q2, -q1,  q0)

and a sub-rotation about axis ``k`` over a step ``h`` is

.. code-block:: text

   zeta = h / (4 I_k) * (p . Pk q)
   q'   = cos(zeta) q + sin(zeta) Pk q
   p'   = cos(zeta) p + sin(zeta) Pk p

With these signs a body with ``q = (1, 0, 0, 0)`` and angular momentum
``L`` along axis ``k`` turns by ``+L/I_k t`` about lab axis ``k``. The
angular momentum ``p . Pk q`` has the sign of that turn.

Because ``S(q) (0, tau_body) = (0, tau_lab) q`` for a unit quaternion, the
kick uses the lab-frame torque directly and no rotation matrix is needed
before the engine.

Number formats
--------------

Every value is two's complement fixed point. ``Fn`` below means ``n``
fraction bits. Values outside the range wrap; the ranges are those of the
molecules that the tile integrates (water and small rigid molecules), and
the accuracy figures hold inside them.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - fraction
     - unit
     - range
   * - position ``x, y, z`` (center ``R`` and site ``r``)
     - 32
     - F20
     - nm
     - ±2048
   * - velocity ``vx, vy, vz``
     - 32
     - F26
     - nm/ps
     - ±32
   * - quaternion ``q0 .. q3``
     - 32
     - F30
     -
     - ±2
   * - momentum ``p0 .. p3``
     - 32
     - F26
     - amu nm²/ps
     - ±32
   * - force ``fx, fy, fz`` in a site record
     - 32
     - F12
     - kJ/mol/nm
     - ±524288
   * - site offset ``dx, dy, dz``
     - 21
     - F20
     - nm
     - ±1
   * - inverse mass
     - 32, unsigned
     - F30
     - 1/amu
     - 0 to 4
   * - inverse principal moment
     - 32, unsigned
     - F22
     - 1/(amu nm²)
     - 0 to 1024
   * - lever arm ``r - R``
     - 24
     - F20
     - nm
     - ±8
   * - torque sum
     - 48
     - F20
     - kJ/mol
     - ±2^27
   * - force sum
     - 40
     - F12
     - kJ/mol/nm
     - ±2^27
   * - rotation coefficient ``c``
     - 32, unsigned
     - F32
     -
     - 0 to 1
   * - angle ``zeta``, ``S``, ``C``, matrix entries
     - 32
     - F30
     -
     - ±2

A site offset keeps 21 bits a component, so the rigid geometry is quantized
once, when it is loaded, to 2^-20 nm (a relative step of 2^-20 of its ±1 nm
range). The model quantizes offsets the same way.

Arithmetic
----------

Every narrowing rounds to nearest, ties upward:

.. code-block:: text

   rnd(x, s) = (x + 2^(s-1)) >> s        (arithmetic shift)

A sum of products is formed exactly and rounded once. Every product below is
exact before its ``rnd``. Products with a build constant are exact
shift-and-add networks, so the way a constant is recoded never changes a
result. ``K = 17179869`` is ``dt`` scaled by 2^33, and every time-step
product uses it with its own shift. The constants stand in ``rbi_pkg``.

Reduce, for each site record of body ``n`` (lab frame):

.. code-block:: text

   d    = wrap24(r - R)                       F20, each component
   t_x  = rnd(d_y f_z - d_z f_y, 12)          F20, likewise t_y, t_z
   tau  = wrap48(sum over the sites of t)     F20
   F    = wrap40(sum over the sites of f)     F12

Kick, with the old orientation ``q``:

.. code-block:: text

   g   = wrap32(rnd(tau K, 26))               2 dt tau, F26
   h   = wrap32(rnd(F K, 19))                 dt F, F26
   v  += rnd(h invm, 30)                      F26
   p0 += rnd(-(g_x q1 + g_y q2 + g_z q3), 30)
   p1 += rnd(  g_x q0 + g_y q3 - g_z q2,  30)
   p2 += rnd(  g_y q0 + g_z q1 - g_x q3,  30)
   p3 += rnd(  g_z q0 + g_x q2 - g_y q1,  30)

Rotation coefficients, from the type's inverse moments:

.. code-block:: text

   c_half_k = rnd(invI_k K, 26)               dt/8 invI_k, F32
   c_full_1 = rnd(invI_1 K, 25)               dt/4 invI_1, F32

Free rotation: five sub-rotations in the order (axis, coefficient) =
(3, c_half_3), (2, c_half_2), (1, c_full_1), (2, c_half_2), (3, c_half_3).
Each uses the ``q`` and ``p`` that the one before produced:

.. code-block:: text

   dot  = wrap32(rnd(sum_i p_i (Pk q)_i, 30))     F26
   zeta = wrap32(rnd(c dot, 28))                  F30
   z2   = rnd(zeta zeta, 30)
   z4   = rnd(z2 z2, 30)
   S    = wrap32(rnd(2^62 - z2 K6 + z4 K120, 32))
   C    = wrap32(rnd(2^62 - 2 zeta^2 + z4 K24, 32))
   zq_i = rnd(zeta (Pk q)_i, 30)                  F30
   zp_i = rnd(zeta (Pk p)_i, 30)                  F26
   q'_i = wrap32(rnd(C q_i + S zq_i, 30))
   p'_i = wrap32(rnd(C p_i + S zp_i, 30))

with ``K6 = 715827883``, ``K120 = 35791394`` and ``K24 = 178956971`` (1/6,
1/120 and 1/24 scaled by 2^32). Each series is one exact sum at F62, rounded
once, and ``C`` takes the exact square of ``zeta`` (``2 zeta^2`` at F62 is
``zeta^2 / 2``). Rounding the terms one by one biases ``C`` low, because
halving ``z2`` ties on every odd value, and ``|q|^2`` then shrinks almost as
fast as with truncation (8.1e-6 against 9.2e-8 after 3000 rotations of a
free asymmetric top in the model). ``S`` and ``C`` are the series of
``sin(zeta)/zeta`` and ``cos(zeta)``. They lie within 2^-27 of the true
functions for ``|zeta|`` up to 1/8. A sub-rotation with ``|zeta| > 1/8``
(``zeta`` above 2^27 or below -2^27) sets the angle error. The body is still
integrated with the series value.

Drift, with the new velocity:

.. code-block:: text

   R += rnd(v K, 39)                           F20

Rebuild, from the new orientation ``q`` and center ``R``. The nine matrix
entries are formed from the exact products ``q_i q_j`` (F60) and rounded
once each, for example ``a12 = rnd(2 (q1 q2 + q0 q3), 30)``. Each site is

.. code-block:: text

   r_x = R_x + rnd(a11 d_x + a21 d_y + a31 d_z, 30)
   r_y = R_y + rnd(a12 d_x + a22 d_y + a32 d_z, 30)
   r_z = R_z + rnd(a13 d_x + a23 d_y + a33 d_z, 30)

all sums wrapping to 32 bits.

Wrapping is stated where it can occur. The lever arm wraps to 24 bits, the
torque sum to 48, the force sum to 40, and every stored value, ``g``, ``h``,
``S``, ``C`` and the matrix entries to 32. The intermediate values ``z2``,
``z4``, ``zq``, ``zp`` and a site's torque never overflow while
``|zeta| < 1``.

The sums cannot wrap inside the ranges of the table. A site's torque is at
most 2 x 8 nm x 2^19 kJ/mol/nm = 2^23 kJ/mol a component, and a body has at
most 12 sites (three lanes of four), so the torque sum stays below 1.5 x 2^26
kJ/mol. The force sum stays below 12 x 2^19 kJ/mol/nm. Both are inside
±2^27.

The Python model in ``model/`` computes exactly these integers, and the
bench compares every position record and every state word with it.

We measure the accuracy with the model test of one step against a
double-precision integration of the same scheme
(``test_step_arithmetic_against_double``). It steps 300 thermal TIP4P/2005
waters once from identical inputs, with random site forces of 600 kJ/mol/nm
a component. The table gives the largest error over the bodies. Momentum and
velocity are relative to the body's own magnitude.

.. list-table::
   :header-rows: 1

   * - quantity
     - site torque at F12, sum 40 bits
     - site torque at F20, sum 48 bits
   * - orientation ``q``
     - 1.1e-7
     - 3.6e-9
   * - momentum ``p``
     - 5.2e-6
     - 2.7e-7
   * - velocity ``v``
     - 8.6e-8
     - 8.6e-8
   * - center ``R``
     - 4.8e-7 nm
     - 4.8e-7 nm
   * - site ``r``
     - 9.5e-7 nm
     - 9.5e-7 nm

The design keeps the site torque at F20. Rounding it to F12 put the momentum
at ten times single precision. Now the momentum error is at most 3.8 LSB of
its F26 word (5.7e-8 absolute), and the worst relative figure comes from the
body with the smallest momentum (``|p|`` = 0.14). The center and site errors are
those of F20 positions.

Steps
-----

Software loads body state, site frames and type constants over APB, writes
the body count and starts a step. A step handles bodies ``0`` to
``count - 1`` in index order.

A normal step takes, for each body in turn, exactly as many site records as
its type has sites, writes back the new orientation, momentum, position and
velocity, and sends one position record for each site. A rebuild step reads
the orientation and center of each body and sends its position records. It
takes no site records and writes nothing. It gives the force unit its first
positions after a load.

The step ends, and ``BUSY`` falls, when the last position record has been
accepted on ``pos_ready`` and the last write-back is done.

Units and throughput
--------------------

One body enters the engine every 20 cycles at most, on phase 0 of the
sequencer's 20-cycle frame, so body ``n`` of a run of entries takes slot
``n mod 4`` of the engine's 16-cycle round. With four sites a lane the
rebuild half of a lane handles one site every five cycles, and the reduce half
one every three, so a body's sites are reduced within its frame. The reduce
lanes start every body at phase 18, the first body of a step too. The
prefetch issues once a frame, at phase 18, so a first body started earlier
would leave the second body's lanes to start at phase 5, too late for the
launch decision of a body of five sites or more. Every single-port macro has fixed
slots in the frame: one read and one write for each body-state pair, one
site-frame read a site with the lanes a cycle apart, and up to four
type-constant reads. A result that is ready early waits in a write-back
register for its slot.

The engine never stalls. A six-entry body buffer follows it, and the
sequencer admits a body only when the engine and the buffer together hold
fewer than six. The frame, the rebuild lanes and the output FIFO share one
stall enable, which the FIFO raises when its free entries fall to what the
rebuild lanes still have in flight. Back-pressure on ``pos_ready`` therefore
reaches the buffer and then the sequencer, and no record is lost.

.. list-table:: Schedule of one body in steady state (T is the lane-sum start)
   :header-rows: 1

   * - cycle
     - frame phase
     - event
   * - T-20
     - 18
     - reduce lanes start the body
   * - T-20 to T-10
     -
     - eight sites dealt to two lanes
   * - T-2
     - 16
     - lanes idle, sums final
   * - T-1
     - 17
     - launch decision, orientation, momentum and velocity reads
   * - T
     - 18
     - lane sum starts, body-buffer entry allocated
   * - T+2
     - 0
     - kick takes q, p and v
   * - T+22
     - 0
     - kick out, engine and drift in, v' to its write-back register
   * - T+28
     - 6
     - drift out, new center to the buffer and its write-back register
   * - T+103
     - 1
     - engine out, q' and p' to the buffer and write-back registers
   * - T+104 to T+119
     -
     - frame builds the matrix
   * - T+120 to T+136
     -
     - sites issued to the rebuild lanes
   * - T+131 to T+147
     -
     - position records at the port

.. list-table:: Macro slot table (frame phase of the macro cycle)
   :header-rows: 1

   * - macro
     - read
     - write
   * - orientation pair
     - 18
     - 2
   * - momentum pair
     - 18
     - 2
   * - position pair
     - 19 (prefetch of the next body)
     - 7 (word 3 unchanged)
   * - velocity pair
     - 18
     - 1 (word 3 unchanged)
   * - type constants
     - 2 (word 0 of the prefetched body), 14 (word 0), 17 (word 2), 18 (word 1)
     -
   * - site frames
     - lane l at phases equal to l + 1 mod 5
     -

The sequencer's phases assume the unit latencies below, and assertions in
``rbi_seq`` check them in simulation. A body takes about 151 cycles from the
start of its reduce to its first position record.

.. list-table:: Unit latencies
   :header-rows: 1

   * - unit
     - latency (cycles)
     - input rate
   * - engine
     - 81
     - one body every 20 cycles, at frame phase 0
   * - lane reduce
     - sums final 8 cycles after the last site
     - one site every 3 cycles
   * - lane sum
     - 2
     - every cycle
   * - kick
     - 20
     - one body every 20 cycles
   * - drift
     - 6
     - every 6 cycles
   * - frame
     - 14 advancing cycles
     - every 14 advancing cycles
   * - lane rebuild
     - 9 advancing cycles
     - one site every 5 advancing cycles

Rotation engine loop
--------------------

The engine holds four bodies in a 16-cycle round, one component of ``q``
and ``p`` a cycle. Component 0 of sub-rotation ``k + 1`` issues 16 cycles
after component 0 of ``k``, so the loop from the last component of ``k``
(issued at T+3) to the next issue (T+16) has 13 cycles. It uses all 13.
Each sub-rotation reads its inputs from a delay line that holds them until
its last component has issued. The engine's latency is 81 cycles, with the
first issue 12 cycles after entry.

.. list-table::
   :header-rows: 1

   * - cycle
     - step on the loop
   * - T+3
     - component 3 issues, update stage 1 (``C q3 + S zq3``, likewise ``p``)
   * - T+4
     - update stage 2, ``q3'`` and ``p3'`` registered
   * - T+5
     - Booth digits and multiplicands of the dot product's last two terms
       registered from ``q3'``, ``p3'`` and the delay line
   * - T+6, T+7
     - dot product, the two terms with ``q3'`` and ``p3'`` summed with the
       two formed earlier, then rounded
   * - T+8, T+9
     - angle, ``c`` times the dot product
   * - T+10, T+11
     - ``z2``
   * - T+12, T+13
     - ``z4``, with the ``z2 K6`` and ``2 zeta^2`` rows
   * - T+14, T+15
     - ``S`` and ``C``, carry-save reduction, then the last adder level, the
       final sums and the Booth digits of ``S`` and ``C``
   * - T+16
     - component 0 of the next sub-rotation issues

The plan gave ``S`` and ``C`` one cycle. The cosine sum has 17 rows and a
64-bit final add, which missed the stage budget by about 290 ps in one
cycle, so it takes two. The products ``zeta Pk q`` and ``zeta Pk p`` start
at T+13, off the loop, and wait a cycle in registers at the update.

Every multiplier of the engine is Booth coded, and at 943 ps a full-adder
level costs 100 to 140 ps with placed loads. We therefore start each first
stage from flops:

- The dot product takes its terms at round positions 1 and 2, a cycle after
  ``q3'`` and ``p3'`` leave the update. Its multiplier digits, its
  multiplicands and an entering body's operands are all registered a cycle
  early, so neither ``in_valid`` nor an operand select lies ahead of the
  partial products. This uses the last spare cycle of the loop.
- The update keeps ``S`` and ``C`` as registered Booth digits for the four
  issues of a sub-rotation.
- The squarer of the series registers ``z2`` and its Booth digits from the
  sum that gives it, and codes ``zeta`` as it arrives.
- The +1 of a negative Booth row sits in the free low bits of the next row,
  so the dot product and the update have 33 rows. The dot product takes
  five adder levels to five rows in its first stage and adds its addend in
  the second. The update has its rounding half in the constant row,
  and its first stage takes five levels to five rows as well.
- The ``z2 K6`` rows of the sine take two cycles of adder levels and stay in
  carry-save form, and both series keep three rows for their final cycle.

Floorplan
---------

The outline is 1.8 wide to 1 high. The core is sized at synthesis for 53%
utilization, standard cells and macros together. The synthesis of commit
b138fa0 gave 19,970 um² of cells and 6,681 um² of macros, so the core is
302.8 x 166.3 um and the die 307.2 x 170.6 um. This is above the 220 x 122 um
of the estimate, because the cell area is 2.5 times the estimate.

- The eight body-state macros stand in four pairs along the north edge, from
  the west position, velocity, orientation and momentum. Each pair faces its
  own 10 um channel (left macro MY, right R0), and pairs meet back to back.
- The site-frame macro stands over the type-constant macro at the north-east
  corner, pins west into their own channel.
- Site records enter on the west edge below the macros (M4 and M6),
  positions leave on the east edge (M4 and M6), and APB, clocks, resets and
  scan sit on the south edge (M5).
- Signals use M1 to M7. A third of the M7 tracks are reserved for the
  inter-tile broadcast as vertical blockage stripes over the full height,
  and no shape of the block lies in them. The grid has M1 and M2 rails, M5
  and M6 straps, M8 and M9 straps and block pins on M9. M7 carries only the
  via stacks from M6 to M8 outside the reserved stripes.

Clocks and resets
-----------------

``clk`` (943 ps) has one tree from its south pin, and ``apb_clk`` (10 ns) is
asynchronous to it. Each reset passes through two plain flops of its own
clock before any synchronous-reset flop, clock-gate enable or macro control
sees it, so assertion is synchronous too and no flop sees the reset a cycle
before another. ASAP7's scan flops have no asynchronous reset, so every core
flop uses a synchronous reset. Clock gates (``rbi_clock_gate``) stop the
lanes, the engine, the kick and drift and the register file when idle, and
every gate's enable includes the synchronized core reset. Each SRAM wrapper
has a gate of its own, opened by the macro's chip enable, so a macro is
clocked only for its accesses. Synthesis adds a gate for every other enable
of eight or more flops (the FIFO entries, the store registers, the pipeline
holds), about 130 in all. Every gate opens on ``scan_en``, so that shift
reaches the flops behind it.

The APB side holds one transfer. It latches the request and toggles a
request flag, which the core synchronizes in two flops, serves and answers
with a toggled acknowledge that the APB side synchronizes in turn. Data
crosses held. A memory write is a read-modify-write of its 64-bit half,
because the macros have no write mask. It reaches the macro and is
acknowledged seven core cycles after ``req_valid`` rises on the core side,
where a register access is acknowledged after two, and so at most ten core
cycles (9.4 ns) after the request toggle. That is within one ``apb_clk``
period, so the crossing hides it (Champlain-RBI memory map, section APB
windows). Each side sends its reset across and holds it there until the far
side's echo of it returns, so the far side sees even a short reset. A side
clears its own toggle only on that echo, while the far side keeps the
toggle's synchronizer cleared, and neither side starts or serves a transfer
until every reset that it sees and its own echo have ended. The synchronized
core-reset flag has priority over the acknowledge, and it reaches the APB
side no later than any acknowledge change that the core reset causes. The
minimum length of each reset is six periods of the slower clock, 60 ns at
the rated clocks (Champlain-RBI interface, section Resets).

Timing budget
-------------

At 943 ps, 30 ps of uncertainty, 5% derates on cells, nets and the unshared
clock path, and the LVT flop's clock-to-output and setup at SS (about 60 and
25 ps) leave about 760 ps of logic a stage. Every multiplier has two stages.
The engine's body-state read is the macro's clock-to-output (218 ps,
typical view, 10% derate) plus the channel wire into the pair's 128-bit
read data register, which takes both macros side by side with only its
load enable in front of it. The APB read goes instead through the register
file's bank select, which gathers all ten macros across the row, into one
32-bit register (Champlain-RBI memory map, section Read paths).

Each carry-save level is one row of the kit's full-adder cell, which takes
100 to 140 ps at SS under the loads of a placed tree. A multiplier's first
stage carries its operand select, the Booth digits and the levels down to the
rows that it registers, and the second stage the remaining levels and the
final adder. Four rows between the stages balance the plain multipliers.
The engine's update products keep four and its turn products six. The final
adders are mapped for delay on their own, because ABC counts the logic behind
a full-adder cell from zero and otherwise gives them ripple carries.

Verification
------------

The Python model in ``model/`` is the reference for every bench vector. Its
tests in ``tests/test_model.py`` check the fixed-point results against a
double-precision integration of the same scheme, free spin about each axis
against the closed form, a body under constant torque against
``tau t^2 / (2 I)``, the series to ``|zeta| = 1/8``, the growth of
``|q|^2 - 1`` over a long run, and the effect of 21-bit site offsets. The
self-checking bench in ``tb/`` compares every position record and every
checkpointed state word with the model's vectors. Its workload run prints
``FIGURE cycles_per_body``, the cycles from the first body's last position
record to the last body's, divided by the bodies less one.

RTL freeze
----------

The RTL is frozen at commit 272a5a8, from which the release runs ``r1``
and ``r2`` (runs/) were built.
From now on an RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it names that reason. The outline
at the freeze, 307.152 x 170.64 um (52,412 um²), is a sign-off goal
(``die_area_um2`` in ``signoff/rbi.toml``).

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - fc89222
     - the frame's two operand sums go through ``rbi_adder``
     - sign-off setup report of run ``r1`` at SS: the worst path (-133 ps,
       24 of 111 failing endpoints) is the operand add, mapped as a
       20-stage carry chain
   * - a7864bf
     - the reduce lanes start every body at the launch phase (18), the
       first body of a step too
     - failing throughput test: with a four-site body 0 and eight-site
       bodies after it, body 1 left 40 cycles after body 0, because body
       0's lanes started at phase 5 and body 1's prefetch could then issue
       only at the next phase 18
