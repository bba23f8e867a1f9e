# Champlain-RBI

Champlain-RBI is the rigid-body quaternion integrator of a molecular dynamics
accelerator tile. Every step it reduces the site forces of each body to a
force and a torque, kicks the body's velocity and conjugate quaternion
momentum, turns it through five sub-rotations about its principal axes,
moves its center and sends out the rebuilt site positions. It holds up to
256 bodies of 32 types in ten SRAM macros and takes one body every 20 cycles
at 1.06 GHz. It is one flat block in SystemVerilog on ASAP7, taken through
OpenROAD-flow-scripts with our own synthesis script and floorplan, grid,
scan, placement and clock hooks.

![Placement](doc/placed.png)

Placement of the release run `r1` (commit 6b22af9, RTL of 272a5a8) after
global routing, drawn by `scripts/draw_placement.py`. Macros are dark grey
along the north edge; the rotation engine lies under and east of them, the
reduce lanes in the south-west, the rebuild lanes and the output in the
south-east. Run `r2` keeps this placement.

**The block is not signed off.** The release run `r2` (placement of `r1`,
tree, routing and GDS with the flow of 0c66097) went through the full
`signoff run` in both modes; the run had not printed its verdict when this
was written. Setup misses by 87 ps on 19 endpoints, the static IR drop is
over its limit, and a few smaller misses remain (below and in
signoff/pending). The RTL is frozen at 272a5a8 (doc/plan.rst, RTL freeze),
with one change since, for timing (fc89222), which `r2` does not contain.

## Targets and results

Figures are from the sign-off of run `r2` (`signoff run signoff/rbi.toml
-D variant=r2`, flow of 0c66097, sign-off configuration of this commit)
unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 20 cycles a body | 20.00 | bench `+test=workload` (RTL) |
| bench runs | all pass | RTL 14 of 14; final netlist 20 of 20 (gatesim) | sign-off bench, gatesim, `r2` |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass (84 of 68,663 RTL points rest on random cycles) | `r2` |
| mutants | sign-off's bars | pass; survivors 14 (`u_const.type_enable`), 22, control 97 | `r2` |
| coverage | 90% of lines and branches | pass, in CI | `r2` |
| core clock | 943 ps at SS, routed | setup -86.6 ps on 19 endpoints, TNS -0.96 ns (the frame's operand add) | `r2`, func, SS |
| hold at SS and FF | no violation | FF -1.6 ps on 3 endpoints (func and shift); SS met | `r2` |
| clock tree | balanced branches; port registers within 47 ps of their mean; clock-pin slew 60 ps at TT | sign-off clocks: port skew passes, slew up to 263 ps on 20 pins next to the SRAM clock pins; after the tree (estimate): clk 533 to 618 ps over all registers, 543 to 602 ps at port registers; apb_clk skew 28 ps; 4,470 hold buffers | `make clock-report`, `r2`; runs/clock_tree.rst |
| slew | 320 ps at SS | 1 pin at 372 ps (was 21 in `r1`); every port buffered | sign-off electrical, `r2` |
| size bar | at most 150,000 synthesized cells | 141,273 (26,846 um²) | synthesis of `r1` and `r2` |
| outline | a goal from the freeze | 307.15 x 170.64 um | floorplan check |
| M7 reservation | a third of the tracks | global route M7 0.4% | `r2`, runs/routing.rst |
| scan | eight chains | eight chains of 2,749 to 2,750 flops, one lockup latch; shift simulation passes | `make scan-shift` in CI |
| four-state run | no control output unknown after each reset | pass for each reset alone and both | `make fourstate` in CI |
| routing | M1 to M7, reservation kept | no overflow (24.8% of resources); detailed route 1 violation left after 1 h 44 min at 12 threads | `r2`, runs/routing.rst |
| LVS | clean | pass | sign-off lvs on the rebuilt GDS of `r2` |
| DRC | clean | pass (sign-off drc in a second run on the re-merged GDS) | `r2` |
| static IR drop | 2.5% per rail | VDD 4.6%, VSS 7.4% (worst at the east constants macro) | sign-off ir, `r2` |
| power | on the workload | sign-off power passes | `r2` |
| memory read slack | positive | engine reads +481.8 ps or more, APB bank select +118.8 ps or more at SS | `make memory-slack`, `r2`; doc/memory_map.rst |

## Open

- Setup: -86.6 ps on the frame's operand add, which synthesis mapped as a
  20-stage carry chain. fc89222 routes both operand sums through the adder
  module, which is mapped for speed; run `r3` (synthesis of 92f723a) took
  that change to global routing, where setup ended at -2.7 ps on one
  endpoint (against -105 ps for `r2`) and hold at -18.9 ps on SRAM write
  data inputs; it is not routed.
- IR drop: 4.6% on VDD and 7.4% on VSS against 2.5%, worst at the
  constants macro at the east end of the macro row. The grid near the
  macros needs more straps or feed points.
- Scan port buffers (0c66097) left the old net of each scan input named
  after its port, so sign-off's structure check sees 8 fighting drivers and
  8 undriven pins in the written netlist. The hook is fixed (later commit);
  the layout of `r2` was not rebuilt.
- DRC: the full sign-off run of `r2` read a GDS without routing, because
  the run's layer file was copied from `r1` and named `r1`'s LEF. On the
  re-merged GDS a second run (`--only lvs,drc`) passed both; the full run's
  own drc and lvs items stand as failed (runs/routing.rst).
- Clocks: port-register skew now passes, but the clock-pin slew at TT is
  up to 263 ps against 60 ps on 20 pins: the leaves on which the tree hook
  hangs an SRAM clock pin drive the macro's pin and its long wire with no
  buffer of their own. Each macro needs its own leaf buffer.
- Hold at FF: -1.6 ps on 3 endpoints; the ECO stage (`make eco`) that
  should mend it is written but not proven: its incremental detailed route
  reran track assignment on the whole design and was stopped above 20 GB.
- Detailed routing needs about 48 GB; the runs used a 32 GB swap file on
  the build disk (not part of the repository).
- Size: 141,273 synthesized cells pass the bar of 150,000 but are 2.8 times
  the plan's estimate (runs/synthesis.rst). `SITE_LANES` stays 2.
- The macros' clocks are not gated when idle, as the plan intends; they
  rely on their chip enables.
- Mutant survivors: `u_const.type_enable` stuck at 1 (idle reads whose data
  no output uses), the reset value of `u_regs.rsp_valid` (ignored while its
  pending flag is low), and bit 15 of one engine update tree stuck at 0
  (rounded at bit 30).
- Specification against RTL (doc/memory_map.rst): the engine's body-state
  read has no bank select, only a load enable; an APB write takes five core
  cycles, not two. Both are hidden by the crossing and change no result.
- The `[[retimed]]` entry in signoff/rbi.toml serves only the older
  synthesis of `r2`; it goes once a layout of the newer synthesis is judged.

signoff/pending lists each miss that a check sees, with its figure. The
block is flat, so flat timing across levels does not apply.

## Layout

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `rbi_pkg.sv` holds the build constants |
| models/ | simulation models of the two SRAM macros |
| tb/ | the self-checking testbench |
| model/ | bit-exact fixed-point model, double-precision reference, vector generator |
| tests/ | model tests; tests/cases/ holds vectors made by `python3 -m model.make_cases` |
| constraints/ | `func.sdc` and `shift.sdc` for sign-off; `flow.sdc`, the functional mode with `scan_en` free, for the flow |
| flow/ | flow settings, our synthesis script and Tcl hooks |
| scripts/ | our own checks (floorplan, four-state run, scan shift simulation) and the placement picture |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification (plan.rst), interface, memory map, design review |
| runs/ | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, and Python 3 with pytest and NumPy.

## Test

    make ci

runs the model tests, `signoff run signoff/rbi.toml --only
lock,design,bench,coverage,mutants`, the four-state run, the flow through global
placement with its checks, `signoff run --early` on the placed database, the
floorplan check and the scan shift simulation. `.ci/run` installs what it
needs and calls it; it passed on a clean clone of 6305080 with an empty
HOME (the simulation checks and the flow steps now run side by side; that
run was paused for an hour during routing, so its time is not a measure;
the previous one took 34 minutes). `make clock-report` gives insertion
delay and skew after the tree, `make memory-slack` the SRAM read slacks on
the routed layout. `make signoff` builds to GDS and runs the full sign-off
and our own checks, `make eco` the ECO stage (not yet proven).
