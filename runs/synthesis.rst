Synthesis rework
================

The first full synthesis gave 238,414 cells (37,150 um²) at commit 3a19f13,
against a size bar of 150,000. Each 32-bit multiplier took 4,000 to 8,000
cells. We read the cell histogram and an isolated 33 x 32 multiplier
(``rbi_multiply_sum`` alone, the same Yosys and ABC steps, OpenSTA at 943 ps
on the netlist with ideal wires) to find where the cells went.

Diagnosis
---------

- The flow's ABC speed script buffers, upsizes and duplicates. On the
  isolated multiplier it gave 6,532 cells, of which 615 were buffers.
- Every carry-save full adder mapped to two XNOR2 and a majority, and the
  kit's full-adder cell ``FAx1`` was never used. ``FAx1`` has inverted
  outputs, so a plain tree needs two inverters an adder.
- Yosys's ``extract_fa`` on whole trees (the stock adder map) found cones
  across levels and left about one inverter an adder. On the final adders it
  built ripple carries (3.6 ns on the isolated multiplier).
- With hierarchical synthesis every flop output that leaves a module needs
  an inverter, because ``DFFHQN`` has only ``QN``. That was 8,097 inverters.

Fix
---

- ``rbi_carry_save`` builds each level from ``rbi_full_adder``, a row of
  adders with complemented sum and carry. Levels alternate between true and
  complemented rows, which is exact because sum and majority are self-dual.
- Our own synthesis script (``flow/synth.tcl``) turns each such row into
  ``$fa`` cells, flattens the arithmetic into its unit, and maps every adder
  whose inputs are all variable to one ``FAx1`` (``flow/adders.v``). The
  inverters of neighbouring levels then cancel.
- Clock gates are inferred for every enable of eight or more flops
  (``clockgate``), which removes the enable muxes. The gates' test enable is
  moved to ``scan_en`` by the floorplan hook.
- ABC maps with its own script at the clock period. Its script gave the
  multipliers' final adders ripple carries, because ABC counts the logic
  behind an ``FAx1`` from zero (-515 ps on the engine's update at
  placement). The final adders are now ``rbi_adder`` modules, mapped first
  with a short delay script (``flow/abc_map.script``) at 400 ps.

.. list-table:: Synthesis and placement, slow corner, ideal clocks
   :header-rows: 1

   * - step
     - cells
     - area (um²)
     - placed WNS (ps)
   * - first synthesis, flow speed script
     - 238,414
     - 37,150
     - not placed
   * - ``FAx1`` by ``extract_fa`` on whole trees, clock gates
     - 148,387
     - 26,382
     - not placed
   * - adder rows as modules, arithmetic flattened, ABC own script
     - 121,495
     - 24,368
     - -515 (final adders ripple)
   * - as above, every module mapped for delay
     - 154,482
     - 27,654
     - not placed (over the size bar)
   * - final adders apart, mapped for delay at 400 ps
     - 133,741
     - 25,800
     - -376 after the placement's buffering
   * - rows rebalanced between multiplier stages, lever arms apart (``t2``)
     - 138,081
     - 26,500
     - -258 after buffering, -58.3 after setup repair
   * - engine operands and Booth digits registered (``t4``)
     - 141,273
     - 26,846
     - -8.0 after setup repair

Synthesis itself now takes about 2.5 minutes, against 9.

What is left
------------

``FAx1`` is slower than two XNOR2 under a real load, 100 to 140 ps a level
at the slow corner, and it has no stronger drive. At the placement of the
fourth row every multiplier's first stage (operand select, Booth digits and
the adder levels) failed by 96 to 376 ps while the second stages had 83 to
248 ps to spare. We moved one or two levels into the second stage. The
engine's dot product and update products still carry their operand selects
in the first stage. Run ``t4`` registers them a cycle ahead, which uses the
loop's last spare cycle, and its placement meets the -47 ps margin.

Shared Booth functions (tried, not landed)
------------------------------------------

The engine (``rbi_rotate``) and the series (``rbi_rotate_series``) each
carry their own radix-4 Booth digit coder and partial-product row
function; they differ only in digit count, row width and a sign input.
On 145601e the shared part (one digit from three multiplier bits, and one
digit's term with its sign bit inverted) was moved into two functions of
``rbi_pkg`` and both modules called them. Each variant was synthesized
with ``make synth`` in a build folder of its own, and its
``1_2_yosys.v``, with the ``src`` attributes removed, was compared
(``cmp``) with that of the clean clone's run ``base`` (release 1.1):

.. list-table::
   :header-rows: 1

   * - change
     - mapped netlist
   * - the series calls the shared functions, the engine unchanged
     - identical
   * - the engine calls the shared digit function, or the shared row
       function, or both
     - different: 141,660 instance lines against 141,648 (counted in
       ``1_2_yosys.v``; sign-off counts the base netlist as 141,650
       cells), cell mix changed (for example ``OAI22x1`` 2,140 against
       2,286)
   * - the engine calls the shared digit function with comment lines
       added so that its later lines keep their numbers, or with the
       digit function copied into its own file
     - the same different netlist as the row above
   * - the engine unchanged but for one comment line at the top of its file
     - the same different netlist as the row above

For the comment-only variant, ``1_1_yosys_canonicalize.rtlil`` equals the
clean run's once the engine's line numbers are taken out of names and
attributes, so the mapped netlist depends on those line numbers: each
edit tried to the engine's file gave another netlist (no equivalence
check was run on these). Sharing the engine's functions therefore needs a
new run through routing, and was left for the next one: the release keeps the
RTL that its database was built from. The SRAM wrappers and the two macro
models were not merged either. One wrapper for both macros is an RTL
change as well, and would rename each macro instance (``u_macro`` inside a
generate block), which the memory map and two of our reports name; the
models are what the bench reads for the two macros, and stay as the
release's sign-off read them until the same next run.
