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

Placement of the release run `r4` (RTL of fc89222, synthesis of 92f723a,
flow of e1465dd) on its routed database, drawn by
`scripts/draw_placement.py`; filler and tap cells are left white. Macros
are dark grey along the north edge; the rotation engine lies under and east
of them, the reduce lanes in the south-west, the rebuild lanes and the
output in the south-east.

**The block is not signed off.** The release run `r4` took the placement
of `r3` through the tree (`make orfs-cts`), then `make signoff
FLOW_VARIANT=r4` routed it, wrote the GDS, ran our own checks and the full
`signoff run` in both modes, and recorded its figures in runs/signoff.csv.
The verdict was SIGNOFF FAIL: routing fails on one marker; structure and
drc found nothing in the layout but failed because their rows in
signoff/pending, written for `r2`, no longer applied (those rows are now
removed). Setup misses by 35.7 ps on 87 endpoints, hold
at FF by 1.4 ps on one SRAM enable, 82 pins are over the slew limit, 34
clock pins over the clock slew limit at TT, and the static IR drop is over
its limit (below and in signoff/pending). The RTL is frozen at 272a5a8
(doc/plan.rst, RTL freeze), with one change since, for timing (fc89222),
which `r4` contains.

## Targets and results

Figures are from the sign-off of run `r4` (`make signoff FLOW_VARIANT=r4`:
flow of e1465dd on the placement of `r3`, sign-off configuration of e1465dd
without the `[[retimed]]` entry; its feed points are those of `r4`'s grid)
unless the row says otherwise. The power
grid of this commit is newer than `r4`'s (see IR drop).

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 20 cycles a body | 20.00 | bench `+test=workload` (RTL) |
| bench runs | all pass | RTL 14 of 14; final netlist 20 of 20 (gatesim) | sign-off bench, gatesim, `r4` |
| equivalence | final netlist against synthesis and RTL | equiv and rtl pass (84 of 68,345 RTL points rest on random cycles) | `r4` |
| mutants | sign-off's bars | pass; survivors 14 (`u_const.type_enable`), 22, control 97 | `r4` |
| coverage | 90% of lines and branches | pass, in CI | `r4` |
| core clock | 943 ps at SS, routed | setup -35.7 ps on 87 endpoints, TNS -1.30 ns (the site input's read pointer into a reduce lane) | `r4`, func, SS |
| hold at SS and FF | no violation | FF -1.4 ps on 1 endpoint (an SRAM chip enable), func and shift; SS met | `r4` |
| clock tree | balanced branches; port registers within 47 ps of their mean; clock-pin slew 60 ps at TT | sign-off clocks: port skew passes, clock-pin slew at TT up to 93.6 ps on 34 of 22,001 pins; after the tree (estimate): clk 559 to 657 ps over all registers, 563 to 623 ps at port registers, SRAM clock pins 611 to 667 ps; apb_clk skew 11 ps; 140 hold buffers | `make clock-report`, `r4`; runs/clock_tree.rst |
| slew | 320 ps at SS | 82 pins over, worst 389 ps (site input selects, one rebuild lane, two clones) | sign-off electrical, `r4` |
| size bar | at most 150,000 synthesized cells | 141,268 (sign-off size); 24,620 um² of cells after routing | `r4` |
| outline | a goal from the freeze | 307.15 x 170.64 um | floorplan check |
| M7 reservation | a third of the tracks | global route M7 0.47% | `r4`, runs/routing.rst |
| scan | eight chains | eight chains of 2,749 to 2,750 flops, one lockup latch; shift simulation passes | `make scan-shift`, `r4` and CI |
| four-state run | no control output unknown after each reset | pass for each reset alone and both | `make fourstate`, `r4` and CI |
| routing | M1 to M7, reservation kept | no overflow (24.9% of resources); detailed route 1 violation left after 1 h 46 min at 12 threads; sign-off routing: that one M4 spacing marker, at a macro corner | `r4`, runs/routing.rst |
| LVS | clean | pass | `r4` |
| DRC | clean | pass | `r4` |
| static IR drop | 2.5% per rail | VDD 4.6%, VSS 7.4% (worst at the east constants macro) with `r4`'s grid; the grid of this commit gave 1.4% and 2.4% on `r2`'s layout, not yet routed | sign-off ir, `r4`; runs/power_grid.rst |
| power | on the workload | 66.8 mW at TT (sign-off power passes) | `r4` |
| memory read slack | positive | engine reads +476.8 ps or more, APB bank select +71.2 ps or more at SS | `make memory-slack`, `r4`; doc/memory_map.rst |

## Open

- Setup: -35.7 ps on 87 endpoints (TNS -1.30 ns), worst from
  `u_site_in/read_pointer[2]` into a reduce lane's lever register; hold at
  FF -1.4 ps on `u_store_mom/u_bank_hi/u_macro/ce_in`. The repair after
  global routing had left -2.4 ps on one endpoint. A trial of the ECO stage
  on `r4`'s routed database met setup with nine threshold-voltage swaps (no
  new routing needed) but added 204 hold buffers for the 10 ps margin, and
  its detailed route took on the whole design again (47 GB) and was
  stopped; see runs/routing.rst.
- Slew: 82 pins over 320 ps at SS after extraction (worst 389 ps), most on
  the site input's read-pointer selects and in rebuild lane 0; the repair
  after global routing saw them under its 20% margin on estimated wires.
  The ECO's own repair, on Steiner estimates, found 2.
- Clocks: clock-pin slew at TT up to 93.6 ps against 60 ps on 34 pins (was
  263 ps on 20 pins next to the SRAM clock pins in `r2`, now mended by a
  clock buffer for each SRAM). Six SRAMs share one leaf's input net, which
  runs along most of the macro row.
- IR drop: `r4` keeps the grid of `r2` (4.6% VDD, 7.4% VSS, worst at the
  east constants macro). The grid of this commit (denser M5 and M8, wider
  M8 and M9, M9 straps of both nets over both edges) was judged by
  rebuilding the grid on `r2`'s routed layout: 1.37% and 2.43%
  (runs/power_grid.rst). It has not been placed, routed or checked for drc.
- Routing: the one marker that detailed routing leaves (M4 spacing at pin
  `acc_rdata[512]` of `u_const/u_types/u_macro`, in `r1`, `r2` and `r4`)
  lies at the macro's top-left corner, where the site-frame macro stands on
  it with no gap; the column needs a gap (floorplan, not changed).
- Detailed routing needs about 48 GB; the runs used a 32 GB swap file on
  the build disk (not part of the repository).
- Size: 141,278 synthesized cells pass the bar of 150,000 but are 2.8 times
  the plan's estimate (runs/synthesis.rst). `SITE_LANES` stays 2.
- The macros' clocks are not gated when idle; they rely on their chip
  enables.
- Mutant survivors: `u_const.type_enable` stuck at 1 (idle reads whose data
  no output uses), the reset value of `u_regs.rsp_valid` (ignored while its
  pending flag is low), and bit 15 of one engine update tree stuck at 0
  (rounded at bit 30).
- Specification against RTL (doc/memory_map.rst): the engine's body-state
  read has no bank select, only a load enable; an APB write takes five core
  cycles, not two. Both are hidden by the crossing and change no result.
- The ECO stage (`make eco`) is written; its detailed route reran the
  whole design in `r1` and again in `r4`, and was stopped both times, so
  it is not proven.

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
