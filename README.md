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

Placement of run `r5` (RTL of 4c9d637, flow of 00f9c07) on its routed
database after the ECO stage (`r5_eco/5_route.odb`), drawn by
`scripts/draw_placement.py`; filler and tap cells are left white. Macros
are dark grey along the north edge, with the constants column at the
north-east corner now split by its 2.16 um gap; the rotation engine lies
under and east of the macro row, the reduce lanes in the south-west, the
rebuild lanes and the output in the south-east.

**The block is not signed off.** The last full sign-off is run `r4`
(SIGNOFF FAIL: setup, hold at FF, slew, clock-pin slew, IR drop and one
router marker). This commit carries a fix for each of those classes, and
run `r5` is the first run with them all. It was built from synthesis with
this commit's RTL (4c9d637) and flow and judged through the clock tree and
global routing (setup +14.1 ps and no overflow on the flow's estimates),
and routed with no router violation; on its extracted wires, before the ECO
stage, setup is met (+7.7 ps), hold misses by 2.4 ps and one pin is 1.9 ps
over the slew limit. The ECO stage mended the slew pin by one swap and left
hold at FF -2.4 ps on four endpoints, where it found no cell to swap. Its
final stage and sign-off did not finish in this session (see Open). The
release (1.0) has not been made.

## Targets and results

Figures name their run. `r4` is the last full sign-off (`make signoff
FLOW_VARIANT=r4`: flow of e1465dd on the placement of `r3`), `r5` is
synthesis to global route with the RTL and flow of this commit, judged on
the flow's own estimates, and `r4_eco` is `r4`'s routed database after the
ECO stage of this commit, signed off for timing only.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 20 cycles a body | 20.00 | bench `+test=workload` (RTL of this commit) |
| bench runs | all pass | RTL 14 of 14 (CI, f2554c6); final netlist 20 of 20 (gatesim, `r4`) | sign-off bench, gatesim |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass | `r4` |
| mutants | sign-off's bars | pass, 29 of 30 killed and 1 proved equivalent by sign-off; two survivors shown equivalent in the bench (below) | `signoff --only mutants`, this commit's bench |
| coverage | 90% of lines and branches | lines 99.6%, branches 98.3% | CI |
| outline | 307.152 x 170.64 um, fixed from the freeze | 307.152 x 170.64 um; starting utilization 53.7%, placed 58.6% | floorplan check, `r5` and CI |
| core clock | 943 ps at SS, routed | `r4` routed: -35.7 ps on 87 endpoints; `r4_eco`: +7.7 ps; `r5` after the tree (estimates): -0.3 ps on 1 endpoint; `r5` after global route (estimates): +14.1 ps; `r5` routed and extracted, before the ECO: +7.7 ps | sign-off slack; runs/eco.rst; runs/clock_tree.rst |
| hold at SS and FF | no violation | `r4` FF -1.4 ps on 1 endpoint; `r4_eco` +1.95 ps in both modes; `r5` routed and extracted, before the ECO: -2.4 ps | sign-off slack |
| clock tree | port registers within 47 ps of their mean; clock-pin slew 60 ps at TT | `r4` sign-off: clock-pin slew 93.6 ps on 34 pins, port skew passes; `r5` after the tree (estimates): clock-pin slew 41.5 ps, none over 60 ps; port-register skew 64.6 ps | `make clock-report`; runs/clock_tree.rst |
| slew | 320 ps at SS | `r4` 82 pins over (worst 389 ps); `r4_eco` 12 at SS, 47 at FF (two nets in a rebuild lane); `r5` routed, before the ECO: 1 pin, 321.9 ps | sign-off electrical; ECO stage |
| size bar | at most 150,000 synthesized cells | 141,268 (`r4`) | sign-off size |
| M7 reservation | a third of the tracks | 15 stripes, 1,605 of 4,799 tracks (33.4%); global route M7 use 0.77% (`r5`) | doc/integration.rst; `r5` |
| scan | eight chains | eight chains of 2,757 to 2,758 flops, one lockup latch; shift simulation passes | `make scan-shift`, CI |
| four-state run | no control output unknown after each reset | pass for each reset alone and both | `make fourstate`, CI |
| SLVT share | at most 28% | 3.1% after the ECO (`r4_eco`) | ECO summary, floorplan check |
| routing | M1 to M7, reservation kept | `r4`: one M4 marker at the constants column; `r5`: no overflow at global route (25.9% of resources), detailed route 0 violations in 1 h 48 min at 12 threads (peak 48.9 GB with swap) | `r4` sign-off; `r5`, runs/routing.rst |
| LVS, DRC | clean | pass | `r4` |
| static IR drop | 2.5% per rail | `r4` (old grid): VDD 4.6%, VSS 7.4%; this commit's grid on `r2`'s layout: 1.37% and 2.43% | sign-off ir; runs/power_grid.rst |
| power | on the workload | 66.8 mW at TT | `r4` |
| memory read slack | positive | `r4`: engine reads +476.8 ps or more, APB bank select +71.2 ps or more at SS; `r5` after the tree: SRAM reads +250.7 ps, writes +377.4 ps | `make memory-slack`, `make path-groups`; doc/memory_map.rst |
| CI time | near 20 minutes | 15 min 8 s on a clean clone of d4dd68f with this commit's CI flow | runs/ci.rst |

## Fixes in this commit, by class

Each goes into `r5`; runs/closure.rst gives the before-and-after rows.

- Setup: the site input keeps one copy of its FIFO read pointer for each
  8-bit slice of the head, so no register drives more than 32 selects (one
  pointer drove 1,600 and set `r4`'s worst paths). The ECO stage meets the
  rest by threshold-voltage swaps in place, with no rerouting
  (runs/eco.rst).
- Estimates against extraction (runs/estimates.rst): on `r4` the
  extracted slews at the failing pins were 1.31 to 1.59 times the global
  route's estimates, while per-layer R and C were 0.87 and 0.89 of them.
  The repair after global route now keeps 40% below the slew limit and
  20 ps of setup margin, and repairs slew once more after timing repair.
- Clocks: each SRAM is clocked through its own clock gate, opened by the
  chip enable (the macro's Liberty charges clock energy on every edge),
  placed at the macro pin; register leaves are cut into groups of at most
  50 um and drivers follow their registers (runs/clock_tree.rst).
- Hold: the ECO stage swaps data-path cells one flavour slower where setup
  allows; its margin is 1 ps, since its extraction equals sign-off's.
- Routing: the constants column now has a 2.16 um gap between its macros.
- IR drop: the committed grid (67a678b) is in `r5`.
- ECO: `make eco` swaps cells in place and routes nothing unless buffers
  are allowed; `make signoff` runs it after routing and signs off the ECO
  variant.
- Router memory: the peak (about 48 GB) comes from finished workers held
  until their batch is written, not from threads (runs/router_memory.rst).
  `make signoff` checks that memory and swap hold 75 GiB before routing and,
  as root, adds a swap file (`scripts/route_memory.sh`).
- Mutants: a directed water body kills the bit-15 mutant; the
  `u_const.type_enable` and `u_regs.rsp_valid` reset mutants are shown
  equivalent in the bench's comments (no port can see either).
- Specification against RTL: the memory map and plan now say that an
  engine read is one cycle under one address register with a load enable,
  that the APB bank select sits in front of the response register, and
  that an APB memory write reaches the macro seven core cycles after the
  request, inside one `apb_clk` period.

## Open

- `r5` is routed (0 router violations) and through the ECO stage (setup
  met, slew 0, hold at FF -2.4 ps on four endpoints that need a delay
  cell), but its final stage and sign-off had not finished at this commit. `make signoff FLOW_VARIANT=r5`
  continues it from the routed database if the build folder survives; the
  figures of record must come from `make signoff` on a clean checkout.
- Port-register skew after the tree is 64.6 ps on estimates in `r5`
  (limit 47.15 ps at sign-off on extracted wires; `r4` read 59.7 ps on
  estimates and passed at 33 ps).
- IR drop with the new grid on a routed layout of its own: not yet run.
  On `r2`'s layout VSS read 2.43% against 2.5%, with little margin at the
  east constants macro.
- Slew after the ECO on `r4`: 12 pins at SS and 47 at FF on two nets of
  rebuild lane 0, which need buffers; a buffered ECO's detailed route has
  not been brought within memory (runs/eco.rst).
- The two equivalent mutants stay listed: `u_const.type_enable` stuck at 1
  (extra reads after the data is taken) and the reset value of
  `u_regs.rsp_valid` (masked by the crossing's hold in reset).
- Size: 141,268 synthesized cells against the plan's 57,000; `SITE_LANES`
  stays 2 (doc/plan.rst, RTL freeze).
- The two SRAM wrappers repeat the clock gate's instance (seven lines), and
  the engine's and series' Booth-row instances are alike; sharing them is
  an RTL change left for after the release run.
- Release 1.0, its `make signoff --release` run and the integration
  notes' release figures are not done; doc/integration.rst carries `r4`'s.

signoff/pending lists each miss that the last full sign-off (`r4`) saw,
with its figure. The block is flat, so flat timing across levels does not
apply.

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
| scripts/ | our own checks (floorplan, four-state run, scan shift simulation, LEF and timing abstracts), reports (clock, path groups, memory slack, pins) and the placement picture |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification (plan.rst), interface, memory map, integration notes, design review |
| runs/ | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
KLayout, Verilator, Icarus Verilog, and Python 3 with pytest and NumPy.
Detailed routing needs about 48 GB: memory and swap together must hold
75 GiB, which `make signoff` checks (and, as root, provides with a swap
file) before it routes.

## Test

    make ci

runs the model tests, `signoff run signoff/rbi.toml --only
lock,design,bench,coverage,mutants`, the four-state run, the flow through
global placement (its own variant `ci`, without the timing-driven and
routability-driven modes) with its checks, and then `signoff run --early`,
the floorplan check and the scan shift simulation side by side. `.ci/run`
installs what it needs and calls it; it passed on a clean clone of d4dd68f
with this commit's CI flow and an empty HOME in 15 minutes 8 seconds.

Other targets:

- `make clock-report` gives insertion delay and skew after the tree, and
  clock-pin slew at TT.
- `make path-groups` gives the worst setup slack of each unit and of the
  SRAM reads and writes on a stage's database (global route by default).
- `make memory-slack` gives the SRAM read slacks on the routed layout.
- `make eco` runs the ECO stage on a routed variant.
- `make signoff` builds to GDS, runs the ECO stage, our own checks, the
  full sign-off and then `make views`.
- `make views` writes the hand-off views of a routed variant into
  build/views/: GDS, LEF abstract, Liberty timing abstracts at SS, TT and
  FF, netlists, SPEF and SDC, and checks the LEF and the abstracts
  (doc/integration.rst).
