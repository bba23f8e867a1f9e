# Champlain-RBI

Champlain-RBI is the rigid-body quaternion integrator of a molecular dynamics
accelerator tile. Every step it reduces the site forces of each body to a
force and a torque, kicks the body's velocity and conjugate quaternion
momentum, turns it through five sub-rotations about its principal axes,
moves its center and sends out the rebuilt site positions. It holds up to
256 bodies of 32 types in ten SRAM macros and takes one body every 20 cycles
at 1.06 GHz. It is one flat block in SystemVerilog on ASAP7, taken through
OpenROAD-flow-scripts with our own synthesis script and floorplan, grid,
scan, placement, clock and ECO hooks.

![Placement](doc/placed.png)

Placement of the current layout on its final database after the ECO stage
(`base_eco/6_final.odb` of the ECO stage of d79ee0c, signed off at
0b59b6d; the drawing of that database is byte-identical to the one
committed in 335a2b1 from the database before it, since the ECO stage
only swapped flavours), drawn by
`scripts/draw_placement.py`; filler and tap cells are left white. Macros are
dark grey: four pairs along the north edge and the constants column, split
by a 2.16 um gap, at the north-east corner. The rotation engine lies under
and east of the macro row, the reduce lanes in the south-west, the rebuild
lanes and the output in the south-east.

**Status.** The current layout, built from synthesis at dbbd58a (RTL of
a7864bf) and taken through the ECO stage of d79ee0c, gave SIGNOFF PASS at
`rbi` at 0b59b6d: 28 checks passed, the lock compared, nothing pending. It
carries the three mends of the run record Throughput, shift mode and
final-database checks: the reduce lanes start every body at the launch
phase, shift mode clocks every flop behind a clock gate, and `make signoff`
checks the SLVT share and the scan chains on the final database and
netlist. The ECO stage of d79ee0c steps a slew miss's driver through
faster flavours until the miss falls; on this layout that took the one pin
over the slew limit at SS (414.8 ps) to 277.3 ps on sign-off's SS
parasitics (run record Throughput,
shift mode and final-database checks, section Slew pin). This layout is
release 1.3 (2c83b0c): `signoff run ... --release` passed on it
(runs/release.rst). Releases 1.0 to 1.2 were built from the RTL before
a7864bf, which loses a frame after a small first body.

The hold margin ECO (`make eco-hold`, `make signoff-hold`,
flow/eco_hold.tcl, signoff/rbi_hold.toml) was written for release 1.2's
database and ran on it at c35ea6f. It stays in the tree, outside `make
signoff` and CI, and has not run on the current layout. Its first attempt
met its 6 ps hold goal and missed its setup goal by 1.0 ps; the later
attempts did not finish their routes (run record Hold margin ECO).

## Targets and results

Every figure below is from the sign-off of `base_eco` of the current
layout (`signoff run signoff/rbi.toml -D variant=base_eco --record` at
0b59b6d, on this project's machine, 2026-12-26, SIGNOFF PASS; figures in
runs/signoff.csv), unless the last column names another source. Of the
own checks named there, `make check-floorplan-final`, `make
scan-shift-final`, `make memory-slack` and `make views` ran on the same
final database beside that sign-off (scripts of 0b59b6d); `make fourstate`
ran during the route, at dbbd58a. The release run of 1.3 at 2c83b0c gave
the same figures; earlier releases'
figures are in runs/release.rst.

| target | specification | current layout (`base_eco`) | source |
|---|---|---|---|
| throughput | at most 20 cycles a body | 20.00; consecutive bodies 20 cycles apart after a four-site body 0 | sign-off bench, `test=workload`, `test=spacing` |
| bench runs | all pass | RTL 11 of 11 runs; synthesized and final netlists 22 of 22 from four starting states each, with the vectors before 1882cc5 (below the table) | sign-off bench, gatesim |
| equivalence | final netlist against synthesis and RTL | pass; against the RTL, 84 of 68,553 compare points rest on 20,000 random cycles | sign-off equiv, rtl |
| mutants | sign-off's bars (85% all, 70% control) | 96.7% and 95.0%; the two survivors are shown equivalent in the bench (Open) | sign-off mutants |
| coverage | 90% of lines and branches | lines 99.6%, branches 98.3% | sign-off coverage |
| size bar | at most 150,000 synthesized cells | 141,553 (133,406 logic cells, buffers and ties aside) | sign-off size |
| outline | 307.152 x 170.64 um (at most 52,413 um2) | 52,412.4 um2; starting utilization 53.7%, final 63.1% | sign-off goals, placement; `make check-floorplan-final` |
| core clock | 943 ps at SS | setup +11.4 ps at SS, +184.8 ps at TT, +244.3 ps at FF; shift mode +2,105 ps at SS (`scan_en` into a clock gate's SE) | sign-off slack |
| hold | no violation at SS, TT, FF | +14.6 / +9.7 / +1.1 ps at SS / TT / FF, both modes, shift mode with every flop clocked | sign-off slack |
| port budgets | the specification's, every corner | all met; worst port setup +21.8 ps (`site_data` at SS), worst port hold +5.9 ps (APB inputs at FF); tables in doc/integration.rst | sign-off timing tables, `scripts/port_slack.py` |
| clock tree | port registers within 47.15 ps of their mean; clock-pin slew 60 ps at TT | 46.1 / 45.3 / 47.0 ps at SS / TT / FF; 52.5 ps, none over | sign-off clocks |
| slew and load | 320 ps at SS | none over at any corner in either mode; worst 300.7 ps at SS (`g_reduce[1].u_lane/_10525_/B`), 209.7 ps at TT, 211.6 ps at FF; capacitance none over | sign-off electrical |
| SLVT share | at most 28% | 4.3% (6,834 of 157,300 cells) | `make check-floorplan-final` |
| scan | eight chains | eight chains of 2,757 to 2,758 flops, one lockup latch, 3,424 buffers on them; shift simulation passes on the shift cone and on the whole final netlist | `make scan-shift-final` |
| four-state run | no control output unknown after each reset | pass for each reset alone and both | `make fourstate` |
| M7 reservation | a third of the tracks | 15 stripes, 1,605 of 4,799 tracks (33.4%); 3,219 um of M7 signal wire, none in a stripe (LEF check) | floorplan check, sign-off routing, `make views` |
| routing | M1 to M7, no violation | 0 rule violations, opens or shorts; 951,933 um of wire | sign-off routing |
| DRC, LVS | clean | pass (the deck ran on 112 of the die's 558 windows; 88,529 markers in 18 rules that stock blocks break too are not judged); LVS traced by metal, no device extraction on ASAP7 | sign-off drc, lvs |
| static IR drop | 2.5% per rail | VDD 0.70%, VSS 1.20% at the 60 bump points of each rail | sign-off ir |
| power | on the workload | 39.4 mW at TT, of which the macros 26.6 mW | sign-off power |
| memory read slack | positive | engine reads +594.9 ps setup, +85.2 ps hold; APB bank select +211.0 ps and +206.8 ps | `make memory-slack`; doc/memory_map.rst |
| CI time | near 20 minutes | 34 min 41 s on a clean clone of 3a8f250 (31 min 11 s on 5337e2e, 34 min 44 s on 1882cc5) on a new machine, where the steps with an earlier time on record took about twice as long or more; 11 min 27 s on a clean clone of 933c2e1 on the machine before | runs/ci.rst |

The vector set `axes` gained two bodies at 1882cc5, after that
sign-off: each is pushed at one site so that its torque times the
time-step constant falls one LSB under a rounding half, or on it, and a
carry-save sum one LSB high or low changes a momentum word at the ports
(run record Bench faults at rounding edges). With them, `signoff run signoff/rbi.toml --only
lock,design,bench,coverage,mutants` passed on the RTL at 1882cc5 (bench
15 of 15; lines 99.6%, branches 98.3%; mutants 96.7% and 95.0%, the same
two survivors). The gate-level runs (sign-off gatesim) have not been made
with these vectors: the layout's databases are not on this machine.

What came before (`r4`, SIGNOFF FAIL on setup, hold, slew, clock-pin slew,
IR drop and a router marker) and what mended each class is in
runs/closure.rst.

## How the layout was built

The current layout was built from synthesis at dbbd58a (RTL of a7864bf)
on this project's machine, each step with the command that `make signoff`
runs, in this order: `make orfs-grt` (synthesis to global route, 8
threads, 2 h 05 min 34 s), the route memory check and `make orfs-route
NUM_CORES=12` (1 h 50 min 40 s, 0 violations). The ECO stage and all
after it were then run again from that route at d79ee0c: `make eco`
(eight swaps, none rerouted, 9 min 29 s), `make orfs-finish
FLOW_VARIANT=base_eco` (11 min 55 s), then the sign-off with `--record`
at 0b59b6d (44 min 3 s) side by side with `make check-floorplan-final`,
`make scan-shift-final`, `make memory-slack FLOW_VARIANT=base_eco` and
`make views FLOW_VARIANT=base_eco`. The flow checks (`make
global-place`), the four-state run and the clock report ran on the same
databases while the router ran. `make signoff` itself, which runs all of
these one after another, was not run as one command on this layout. The
run record Throughput, shift mode and final-database checks gives the
figures of each step.

Release 1.3 is this layout at 2c83b0c; releases 1.0 to 1.2 were built
from the RTL before a7864bf. runs/release.rst records them.

## Open

- Constant logic left by synthesis: 3,288 of the 16,544 full adders
  (FAx1) have an input tied by one of 7,317 tie cells (about 700 um2 of
  cells with a tied input, counted on `base/5_route.odb`); the ones
  examined sit in a reduce lane's multiplier tree. Nets behind them can
  be held constant, so that no timing path crosses them; the flow's
  repair_design left one such net over the slew limit on this layout
  (`g_reduce[1].u_lane/_10581_/CI`), which the ECO stage now mends. Folding constants before the adders
  are mapped would need a new layout; the slew limit on such nets is
  still judged by sign-off.
- Margins that are thin in the current sign-off: hold at FF +1.1 ps,
  port skew 47.0 ps at FF against 47.15 ps, and slew at SS 300.7 ps
  against 320 ps (`g_reduce[1].u_lane/_10525_/B`). A top that sees its own hold
  4 to 6 ps worse than a block alone needs that margin inside the block;
  the ECO stage aims at 1 ps of hold, and the hold margin ECO has not run
  on this layout.
- The ECO stages' timer and sign-off disagree on clock-gate enables: on
  release 1.2's database the path that bounded its setup
  (`u_seq/body_sites[0]` to `g_reduce[1].u_gate` ENA) read 40.16 ps in the
  stage and 11.89 ps in sign-off; on the current layout the stage read
  10.4 ps of setup and sign-off 11.4 ps, and the gap on enables was not
  measured there. Which setting makes the 28.3 ps was not found; the hold stage
  now guards the enables by that gap.
- Routes of one placement differ between runs on different machines
  (run record Route spread): the tools set the database's cell order
  differently there, from the same input. Only two of the three routes
  are on this machine; the ECO stage has not run on the third (setup
  -0.8 ps), though on the clone's route it gained 9.2 ps of setup by swaps
  with a 13 ps target, more than that route needs.
- Mutants that survive: `u_const.type_enable` stuck at 1 (extra reads after
  the data is taken) and the reset value of `u_regs.rsp_valid` (masked by
  the crossing's hold in reset). Both are shown equivalent in the bench's
  comments; sign-off lists them as survivors.
- Rounding edges in the bench: its vectors put a rounded product on
  purpose within a few LSBs of a rounding half only in the kick's torque
  product (two `axes` bodies); one more `axes` body is placed so that a
  lost row bit in the engine's p3 update shows. A fault that moves the
  sum of one other carry-save tree (a multiplier, the drift, the series)
  by a few LSBs shows at the ports only where a vector happens to land
  that close to a half. No such fault was tried.
- Size: 141,650 synthesized cells against the plan's 57,000; `SITE_LANES`
  stays 2 (doc/plan.rst, RTL freeze).
- Repeated RTL: the engine's and the series' Booth functions, the two SRAM
  wrappers, the two macro models and other pairs that `duplicates` lists
  are not shared. Sharing the engine's
  functions changes the mapped netlist (run record Synthesis rework,
  section Shared Booth functions), so each of these waits for the next
  full run, and the release keeps the RTL its database was built from.
- A buffered ECO (hold or slew buffers) has not been routed to the end;
  the stage used for the release only swaps cells. A trial of the hold
  margin ECO with a 10 ps target (262 swaps, 14 delay cells) left 1,196
  nets of swapped cells without wires before the global router's
  incremental session ended, so that their route spanned the block; it
  filled memory once and was stopped both times (run record Hold margin
  ECO). The second hold attempt on the release database (22 swaps, one
  delay cell) lost the wires of 72 such nets, reported DRT-1231 on an
  untouched pin and was stopped in its first iteration. `make eco-hold`
  now runs swaps and delay cells in two sessions, after which only the
  new cell's two nets went to the router (24 x 24 gcells); the router
  again reported DRT-1231 on an untouched pin and grew to 48 GB, and was
  stopped. Handling DRT-1231 as 'signoff help closing' advises is the
  next step.
- The timing views of the macros are typical only, so every path through
  an SRAM is an estimate, as is the macro power.

signoff/pending holds one row, for the hold margin ECO's configuration
(`rbi_hold:goals:setup_slack_ns`, its first attempt's setup on release
1.2's database); nothing is pending for `rbi`. The block is flat,
so flat timing across levels does not apply.

## Hand-off views

`make signoff` ends with `make views` on the signed-off variant. On an
existing routed and finished variant, `make views FLOW_VARIANT=base_eco`
writes into build/views/base_eco/: the GDS with fill, a LEF abstract with
M7 open over the 15 reserved stripes, Liberty timing abstracts of mode
`func` at SS, TT and FF (one corner a session, from an SDC without
`set_driving_cell`), the final netlist with and without physical cells,
SPEF for each corner and the SDC of each mode. It checks the LEF and each
abstract (doc/integration.rst, section Views). None of them is committed.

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
| scripts/ | our own checks (floorplan, four-state run, scan shift simulation, LEF and timing abstracts), reports (clock, path groups, memory slack, pins, port slack) and the placement picture |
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
installs what it needs and calls it; it passed on a clean clone of 3a8f250
with an empty HOME in 34 minutes 41 seconds, with nothing else running,
on a new machine where the steps with an earlier time on record took
about twice as long or more; on the machine before, the run on 933c2e1
took 11 minutes 27 seconds (runs/ci.rst).

Other targets:

- `make clock-report` gives insertion delay and skew after the tree, and
  clock-pin slew at TT.
- `make path-groups` gives the worst setup slack of each unit and of the
  SRAM reads and writes on a stage's database (global route by default).
- `make memory-slack` gives the SRAM read slacks on the routed layout.
- `make check-floorplan-final` and `make scan-shift-final` run the
  floorplan check (SLVT share included) and the chain trace and shift
  simulation on the signed-off variant's final database and netlist;
  `make signoff` runs both.
- `make eco` runs the ECO stage on a routed variant, and `make eco-hold
  FLOW_VARIANT=base_eco` the hold margin ECO on the signed-off one.
- `make signoff` builds to GDS, runs the ECO stage, the flow checks on
  the placement, our own checks on the final database, the full sign-off
  and then `make views`.
- `make signoff-hold` then runs the hold margin ECO on the signed-off
  variant, its final stage, memory slack, its sign-off
  (signoff/rbi_hold.toml) and its views. It stays out of `make signoff`
  until its sign-off passes; from 74f9fb8 to e87fd7d `make signoff` ran
  it too.
- `make views` writes the hand-off views of a routed variant into
  build/views/: GDS, LEF abstract, Liberty timing abstracts at SS, TT and
  FF, netlists, SPEF and SDC, and checks the LEF and the abstracts
  (doc/integration.rst).
