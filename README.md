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

Placement of release 1.1 on its final database after the ECO stage
(`base_eco/6_final.odb` of the clean clone; release 1.2 has the same
placement and differs by swaps in place), drawn by
`scripts/draw_placement.py`; filler and tap cells are left white. Macros are
dark grey: four pairs along the north edge and the constants column, split
by a 2.16 um gap, at the north-east corner. The rotation engine lies under
and east of the macro row, the reduce lanes in the south-west, the rebuild
lanes and the output in the south-east. The drawing of `base_eco` is
byte-identical to the one of `r5c_eco` committed with release 1.0, since
the two share their placement and differ by swaps in place.

**The block is signed off, and a clean checkout signs off.** Release 1.2:
`make signoff` on a clean clone, in a folder with the lock beside it,
brought to c5d8f7f after detailed routing, gave SIGNOFF PASS at `rbi` (28
checks passed, the lock compared, none open) on its variant `base_eco`,
the routed database after the ECO stage. Release 1.2 is commit 87fb103,
which records those figures; `signoff run --release` on the same
database, in a checkout of that commit with the lock beside it, gave
SIGNOFF PASS with the release bars (29 passed, lock and record passed;
runs/release.rst, Release 1.2). Release 1.1 (commit
1b23a52) and 1.0 (11bdfef) are recorded there too. On another machine,
`make signoff` from a clean clone of 03635b5 had stopped in the ECO stage
(FLW-0907, the wires of two nets changed after a setup swap); the stage
now swaps only between twins on one layout (run record ECO stage on the
routed database, section The FLW-0907 stop).

**Hold margin (not yet released).** A top that times the tile flat sees
hold inside a block 4 to 6 ps worse than the block alone, and release
1.2 holds +1.05 ps at FF. `make eco-hold` (flow/eco_hold.tcl) mends the
endpoints under 6 ps on release 1.2's signed-off routed database, and
signoff/rbi_hold.toml signs the result off with a frozen check against
release 1.2 and goals of 6 ps hold and release 1.2's setup. Its first run
(`base_eco_hold`, 23 swaps, no cell added) met the hold goal (+6.64 ps at
FF, frozen clean) but failed the setup goal (+10.87 ps against 11.89 ps,
on a clock-gate enable that the stage's timer reads 28.3 ps looser than
sign-off). The second attempt guards those enables; it needed one delay
cell, and its route, which also had to take 72 nets of swapped cells
that had lost their wires, spread over most of the block and was
stopped as too slow to end within the session. A third try in two
sessions (swaps, then the delay cell) routed only the new cell's nets but
met DRT-1231 and was stopped too. No release 1.3 exists yet; the run
record Hold margin ECO says what the next attempt needs.

## Targets and results

Every figure below is from the sign-off of `base_eco` in `make signoff`
in the clean clone at c5d8f7f on this project's machine (2026-12-26),
recorded in 87fb103 (`signoff run signoff/rbi.toml -D variant=base_eco
--record`, figures in runs/signoff.csv), unless the last column names
another source.

| target | specification | release 1.2 (`base_eco`) | source |
|---|---|---|---|
| throughput | at most 20 cycles a body | 20.00 | sign-off bench, `test=workload` |
| bench runs | all pass | RTL 10 of 10 runs; synthesized and final netlists 20 of 20 from four starting states each | sign-off bench, gatesim |
| equivalence | final netlist against synthesis and RTL | pass; against the RTL, 84 of 68,553 compare points rest on 20,000 random cycles | sign-off equiv, rtl |
| mutants | sign-off's bars (85% all, 70% control) | 96.7% and 95.0%; the two survivors are shown equivalent in the bench (Open) | sign-off mutants |
| coverage | 90% of lines and branches | lines 99.6%, branches 98.3% | sign-off coverage |
| size bar | at most 150,000 synthesized cells | 141,650 (133,525 logic cells, buffers and ties aside) | sign-off size |
| outline | 307.152 x 170.64 um (at most 52,413 um2) | 52,412.4 um2; starting utilization 53.7%, final 63.0% | sign-off goals, placement; floorplan check |
| core clock | 943 ps at SS | setup +11.9 ps at SS, +183.3 ps at TT, +244.1 ps at FF (release 1.1: +4.3 ps at SS) | sign-off slack |
| hold | no violation at SS, TT, FF | +9.3 / +10.4 / +1.05 ps, both modes | sign-off slack |
| port budgets | the specification's, every corner | all met (sign-off's port checks); tightest `site_data` setup +24.4 ps at SS, read from release 1.1's sign-off tables and not recomputed for 1.2 (doc/integration.rst) | sign-off timing tables |
| clock tree | port registers within 47.15 ps of their mean; clock-pin slew 60 ps at TT | 34.1 / 39.2 / 44.2 ps at SS / TT / FF; 45.4 ps, none over | sign-off clocks |
| slew and load | 320 ps at SS | 0 pins over at every corner, worst 315.5 ps (SS) | sign-off electrical |
| SLVT share | at most 28% | 4.1% | ECO stage summary (clone's `base_eco`) |
| scan | eight chains | eight chains of 2,757 to 2,758 flops, one lockup latch; shift simulation passes | `make scan-shift` |
| four-state run | no control output unknown after each reset | pass for each reset alone and both | `make fourstate` |
| M7 reservation | a third of the tracks | 15 stripes, 1,605 of 4,799 tracks (33.4%); 2,727 um of M7 signal wire, none in a stripe (LEF check) | floorplan check, sign-off routing, `make views` |
| routing | M1 to M7, no violation | 0 rule violations, opens or shorts; 953,025 um of wire | sign-off routing |
| DRC, LVS | clean | pass (the deck ran on 112 of the die's 558 windows; 88,634 markers in 17 rules that stock blocks break too are not judged); LVS traced by metal, no device extraction on ASAP7 | sign-off drc, lvs |
| static IR drop | 2.5% per rail | VDD 0.70%, VSS 1.19% at the 60 bump points of each rail | sign-off ir |
| power | on the workload | 39.1 mW at TT, of which the macros 26.6 mW | sign-off power |
| memory read slack | positive | engine reads +590.0 ps setup, +97.5 ps hold; APB bank select +215.6 ps and +189.2 ps | `make memory-slack`; doc/memory_map.rst |
| CI time | near 20 minutes | 10 min 53 s on a clean clone of 803c53f | runs/ci.rst |

What came before (`r4`, SIGNOFF FAIL on setup, hold, slew, clock-pin slew,
IR drop and a router marker) and what mended each class is in
runs/closure.rst.

## How the release database was built

- A clean clone of the repository (d4dd68f) ran `make signoff` from
  synthesis to global routing (2 h 46 min beside other runs), and, brought
  to 145601e, detailed routing at 12 threads (1 h 49 min, 0 violations):
  release 1.1. Its databases after placement, clock tree and global route
  hold the same instances, masters, places and orientations as run
  `r5`'s.
- For release 1.2 the same clone was brought to c5d8f7f, with a copy of
  the lock folder beside its folder, and `make signoff` ran again: global
  and detailed route up to date, ECO stage (one setup and one hold swap),
  final stage, floorplan check, four-state run, scan shift, clock report,
  memory slack, sign-off with `--record` (lock compared) and `make
  views`, in 1 h 32 min.
- `signoff run --release` then ran on a hard-linked copy of that database
  in a checkout of the release commit with the lock beside it
  (runs/release.rst, Release 1.2).
- On another machine of this kind, `make signoff` from a clean clone of
  03635b5 routed the same global route differently (setup -0.8 ps at SS
  before the ECO stage, against +4.3 ps here and +7.7 ps in `r5`) and
  stopped in the ECO stage with FLW-0907. The run record Route spread
  gives the three routes, where they part (the order of cells that the
  tap-cell step sets, which the router's track assignment follows; the
  route guides are identical) and how the ECO stage is set for the
  spread: a setup target of 8 ps above the best route, twin swaps only,
  and a stop (FLW-0908) if a route is left unclosed. The run record ECO
  stage on the routed database gives the cause of FLW-0907
  (`repair_timing`'s swap move took a hold buffer to another footprint and
  the wires of every net at the cells it changed) and its fix.

## Open

- Margins that are thin in release 1.2's sign-off: hold at FF +1.05 ps,
  port skew 44.2 ps at FF against 47.15 ps, worst slew 315.5 ps at SS
  against 320 ps. A top that sees its own hold 4 to 6 ps worse than a
  block alone needs that margin inside the block; the ECO stage aims at
  1 ps of hold, and the hold margin ECO (`make eco-hold`, `make
  signoff-hold`) is the change that adds it: not yet signed off, since its
  first attempt missed the setup goal by 1.0 ps and its second did not
  finish its route.
- The ECO stages' timer and sign-off disagree on clock-gate enables: the
  path that bounds release 1.2's setup (`u_seq/body_sites[0]` to
  `g_reduce[1].u_gate` ENA) reads 40.16 ps in the stage and 11.89 ps in
  sign-off. Which setting makes the 28.3 ps was not found; the hold stage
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
(`rbi_hold:goals:setup_slack_ns`, its first attempt's setup); nothing of
`rbi` is open. The block is flat, so flat timing across levels
does not apply.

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
installs what it needs and calls it; it passed on a clean clone of 803c53f
with an empty HOME in 10 minutes 53 seconds.

Other targets:

- `make clock-report` gives insertion delay and skew after the tree, and
  clock-pin slew at TT.
- `make path-groups` gives the worst setup slack of each unit and of the
  SRAM reads and writes on a stage's database (global route by default).
- `make memory-slack` gives the SRAM read slacks on the routed layout.
- `make eco` runs the ECO stage on a routed variant, and `make eco-hold
  FLOW_VARIANT=base_eco` the hold margin ECO on the signed-off one.
- `make signoff` builds to GDS, runs the ECO stage, our own checks, the
  full sign-off and then `make views`.
- `make signoff-hold` then runs the hold margin ECO on the signed-off
  variant, its final stage, memory slack, its sign-off
  (signoff/rbi_hold.toml) and its views. It stays out of `make signoff`
  until its sign-off passes; from 74f9fb8 to e87fd7d `make signoff` ran
  it too.
- `make views` writes the hand-off views of a routed variant into
  build/views/: GDS, LEF abstract, Liberty timing abstracts at SS, TT and
  FF, netlists, SPEF and SDC, and checks the LEF and the abstracts
  (doc/integration.rst).
