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
south-east.

**The block is not signed off.** The release run `r1` went from a clean
clone through routing, fill and GDS into the full `signoff run` in both
modes, which had not ended when this was written (the routing trace, goals
and record had not reported, so there is no verdict). It has real misses (below and in signoff/pending): the SRAM clocks
were hung on gated clock leaves by our tree hook, so the final netlist fails
every bench run, and setup misses by 133 ps. The RTL is frozen at 272a5a8
(doc/plan.rst, RTL freeze).

## Targets and results

Figures are from run `r1` (commit 6b22af9) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 20 cycles a body | 20.00 | bench `+test=workload` (RTL) |
| bench runs | all pass | RTL 14 of 14 items; final netlist fails every run (SRAM clocks, see Open) | sign-off bench and gatesim, `r1` |
| mutants | sign-off's bars | pass; survivors 13 (`u_const.type_enable`), 22, control 97 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | pass (99.6% lines, 98.3% branches at 272a5a8), in CI | `signoff run --only coverage` |
| core clock | 943 ps at SS, routed | setup -133 ps on clk paths, -187 ps from scan_in[3]; 112 endpoints, TNS -3.3 ns | `r1` sign-off, func, SS |
| hold at SS and FF | no violation | func -1.3 ps (SS), -2.3 ps (FF), 3 endpoints; shift -329 ps on the APB reset echo (143 endpoints) | `r1` sign-off |
| clock tree | balanced branches | clk registers 650 to 818 ps, skew 168 ps (153 ps at port registers); apb_clk skew 30 ps; hold closed after the tree with 7,082 buffers | `make clock-report`, `r1`; runs/clock_tree.rst |
| size bar | at most 150,000 synthesized cells | 141,273 (26,846 um²) | synthesis |
| outline | 1.8 to 1, a goal from the freeze | 307.15 x 170.64 um | floorplan check |
| starting utilization | 53% | 53.6% | floorplan check |
| M7 reservation | a third of the tracks | 15 stripes, 33.4% of tracks; global route M7 0.5% | floorplan check, `r1` |
| SLVT share | at most 28% of cells | floorplan check passes | `r1` |
| scan | eight chains | eight chains of 2,750 to 2,752 flops, one lockup latch; shift simulation passes | `make scan-shift`, `r1` |
| four-state run | no control output unknown after each reset | pass for each reset alone and both | `make fourstate`, `r1` |
| routing | M1 to M7, reservation kept | global route without overflow (25% of resources); detailed route 1 violation left after 2 h 48 min | `r1`, runs/routing.rst |
| DRC, LVS | clean | sign-off drc and lvs pass | `r1` |
| static IR drop, power | 2.5% per rail | not measured: the workload fails on the final netlist | `r1` |

## Open

- SRAM clocks: `flow/cts_post.tcl` hung 9 of the 10 SRAM clock pins on leaf
  nets behind clock gates, because its search for the nearest register
  walked up through gates. Equivalence (macros), every gate-level bench run,
  power and IR fail from it. Fixed in 23a61f2; the tree has not been rebuilt
  since.
- Setup: -133 ps on the frame's operand add, launched from the free clock
  branch and captured behind a gate, whose branches part at the clock port,
  so the 5% derates act on about 600 ps of clock path on each side. Sizing
  the gates to ICGx4 and balancing in front of the gates first (49463a1)
  took the worst slack after the tree from -283 to -176 ps in a trial,
  before repair; not yet run through routing.
- Shift-mode hold: -329 ps on the APB reset echo into its synchronizer.
- Sign-off checks that fail besides: `rtl` (4,127 registers not matched to
  the RTL, not analysed), `structure` (lockup latch and 27 unread inputs not
  yet listed under `[[allow]]`), `crossings` (the toggle handshake and reset
  synchronizers are not yet described as `[[crossing]]` entries),
  `electrical` (21 pins over the slew limit, 8 scan ports without a port
  buffer), `clocks` (port registers up to 60 ps from the mean against 47 ps,
  18 clock pins at 71 ps of slew at TT against 60 ps). signoff/pending lists each with its figure.
- Detailed routing needs about 48 GB at 8 threads. The first attempt was
  stopped by the kernel at 49 GB, so the run was repeated with a 32 GB swap
  file on the build disk (not part of the repository).
- The memory map's read slacks (`make memory-slack`, added after `r1`) are
  not yet read.
- Size: 141,273 synthesized cells pass the bar of 150,000 but are 2.8 times
  the plan's estimate (runs/synthesis.rst). `SITE_LANES` stays 2.
- CI took 34 minutes on a clean clone of 1d79ca3 against the aim of 20.
- The macros' clocks are not gated when idle, as the plan intends; they
  rely on their chip enables.
- Mutant survivors: `u_const.type_enable` stuck at 1 (idle reads whose data
  no output uses), the reset value of `u_regs.rsp_valid` (ignored while its
  pending flag is low), and bit 15 of one engine update tree stuck at 0
  (rounded at bit 30). The series squarer's Booth sign mutant is now killed
  by a body at a full-step zeta of 2^27 - 873 in the `axes` case.
- Specification against RTL (doc/memory_map.rst): the engine's body-state
  read has no bank select, only a load enable; an APB write takes five core
  cycles, not two. Both are hidden by the crossing and change no result.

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
needs and calls it. On a clean clone of commit 1d79ca3 it passed in 34
minutes, above the 20 minutes we aim at; synthesis takes 2.5 minutes, global placement with
scan stitching about 12, mutants 4 to 6, `signoff --early` 3 and the scan
shift simulation 4. `make clock-report` gives insertion delay and skew
after the tree. `make signoff` builds to GDS and runs the full sign-off
and our own checks; on a clean clone run `r1` took about seven hours, with two
stopped detailed-routing attempts (runs/routing.rst).
