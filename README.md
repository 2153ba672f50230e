# Suriname-TM

Suriname-TM is the FlexE client traffic manager of one 400G FlexE group in a
router's egress. It stores 64-byte cells from the egress traffic manager in
per-client linked lists in four SRAM banks, returns credits for them, and
answers every slot request of the FlexE shim, exactly 7 cycles later, with the
head cell of the client that the calendar assigns to the slot. It is one flat
block, `suriname_tm`, in ASAP7 at 1.2 GHz, with 80 clients, 40 SRAM macros
and about 65,000 synthesized standard cells.

![Layout of suriname_tm, run r19: macro outlines over the cells, M6 in orange and M7 in blue](runs/r19_buses.png)

The specification, interface description, integration notes, pin order and
review table are in `doc/`. Run records are in `runs/` (the routed picture of
r14 is `runs/r14_routed.png`, the late change's layout of r22
`runs/r22_eco_buses.png`).

## Targets and results

Figures come from run r19, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from a clean checkout of 49beb72 (`runs/r19_signoff.rst`), unless the row
names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, hold at every corner. Every figure that rests on
the fakeram macros' timing is an estimate, because they have only a typical
view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in and out | 1 cell per cycle each way | 1.000 and 1.000 | sign-off bench, workload run, r19 |
| Slot request to response | fixed, at most 7 cycles | 7 cycles, spread 0, in every run | sign-off bench, all nine runs, r19 |
| Synthesized size | about 82,000 cells, `NUM_CLIENTS` 16 to 80 | 64,713 cells, 15,367 flops at 80 clients | `make synth`, r19 |
| SLVT share | at most 35% of cells | 7.9% synthesized; 26.8% (23,514 of 87,592 cells) in the layout | `make check-targets`, r19 |
| Starting utilization | 63% | 62.99% (core 336.312 x 170.640 um, die 343.440 x 171.720 um) | `make check-targets`, r19 |
| Outline | frozen: 343.44 x 171.72 um, 58,975.52 um2 | 343.44 x 171.72 um, all six outline goals met | sign-off goals, r19 |
| Placed setup slack | -42 ps or better | +20.0 ps | flow of r19 (equal to r14's) |
| Core clock 1.2 GHz, setup | slack not negative | +5.0 ps at SS (`u_free_map.free_count[17]` to `u_credits.pending_slack[9]`), +118.3 ps at TT, +177.7 ps at FF; successor loop met | sign-off, r19 |
| Hold, both modes | slack not negative | +5.5 ps at FF in func and in shift | sign-off, r19 |
| Slew and capacitance | at most 320 ps, Liberty's capacitance | 0 pins over at any corner in either mode; worst 294.2 ps at SS | sign-off, r19 |
| Port budgets | 375, 415, 335, 335 ps, AHB 1.0 ns, scan 2.0 ns in shift | met: the slack check, and the constraint audit (sdc, constrained, exceptions, clocks) passed at patience 4 in 6,407 s | sign-off, r19 |
| Port register skew | reported | clk 24.1 ps over 1,077 port register pins (sign-off: 16.4 of 41.65 ps at SS), hclk 0.6 ps over 59 | `make check-targets` and sign-off, r19 |
| Macro clock lead | balanced, or leading by at most 70 ps at SS | -19.4 to +15.4 ps against the register mean | `make check-targets`, r19 |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.64%, at the macros' Liberty power (3.37 mW each) | sign-off, r19 |
| Power | reported | 164.3 mW at TT on the workload, 134.7 mW of it in the macros | sign-off, r19 |
| Equivalence | routed netlist equal to the RTL | sign-off proved every register and output equal to the synthesized netlist; `make equiv` proves the routed netlist equal to the RTL with `scan_en` held at 0 in CI | sign-off, r19; CI |
| Line and branch coverage | 90% | 99.46% of lines, 98.87% of branches | sign-off, r19 |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | sign-off, r19 |
| Router violations | none | 0, and 0 opens and shorts in sign-off's own trace | sign-off, r19 |
| DRC and LVS | no marker beyond a stock block's | both pass | sign-off, r19 |
| Sign-off verdict | SIGNOFF PASS | `suriname_tm`: SIGNOFF PASS, 28 checks passed; `suriname_tm_eco`: not signed off | sign-off, r19 |

The late change, `suriname_tm_eco`, against the same targets. Its figures
come from r22, the ECO stages (`make build/flow_eco/final.odb THREADS=8`) on
r20's rebuild of the base at commit 9a09b8a, and `signoff run
signoff/suriname_tm_eco.toml --only frozen` on its result
(`runs/r20_eco.rst`); its whole sign-off was not run on r22.

| Target | Specification or plan | Measured | Run |
| --- | --- | --- | --- |
| Outline, pins, pin order, macro places, placement, clock tree | unchanged from `suriname_tm` | kept: the frozen check passed 7 of 7 items | sign-off frozen, r22 |
| Cells added | at most 1,500 | 1,593 (1,096 by the patch, 497 by the shift mode's hold repair) | sign-off frozen, r22 |
| Nets rerouted | at most 5,000 | 12,817 | sign-off frozen, r22 |
| Router violations | none | 2,135 | flow, r22 |
| Setup at SS | slack not negative | -1,456.5 ps (flow's extraction) | flow, r22 |
| Hold at FF | slack not negative | -20.0 ps (flow's extraction) | flow, r22 |
| Equivalence with the patched synthesis | every register's next state equal, `scan_en` held at 0 | r22 (nets of the layout taken over): 2 registers differ (`u_enqueue.e2_parity_a`, `e2_parity_b`), and eqcheck against the RTL undecided after 2,670 s; the default whole-cone copy on r20's base, before routing: every item passed | sign-off equiv, r22 and r20 |
| Bench on the patched RTL | all runs pass, workload goals met | 12 of 12 runs pass | `make eco-bench`, this session |
| Sign-off verdict | SIGNOFF PASS | not signed off | |


## What is closed and what is open

`suriname_tm` is signed off: the whole sign-off of r19, run by `make
signoff` from a clean checkout of 49beb72, ends `SIGNOFF PASS suriname_tm: 28
passed`, with `signoff/pending` holding no row of that level, and the
project's own checks and the views check pass on it (`runs/r19_signoff.rst`).
`signoff run ... --release` on r20's rebuild of it had not ended when the
release was recorded (see Release 1.0).

The late change, `suriname_tm_eco`, is not signed off. Its rows in
`signoff/pending` give the misses of r22, its third ECO attempt on the
signed-off design: 2,135 router violations over and between the four link
macros along the north edge, where M6 is the only horizontal layer over the
macros and the base already fills it; setup -1,456.5 ps and hold -20.0 ps;
1,593 cells added against at most 1,500 and 12,817 nets rerouted against at
most 5,000. r22's patch took over nets of the layout, and sign-off's
equivalence found two registers of its netlist (`u_enqueue.e2_parity_a` and
`e2_parity_b`) with next states that differ from the patched synthesis, so
the flow's default went back to copying each changed cone whole (2,267
cells, whose netlist passes that check); that default was not routed in this
session. r19 (whole cones copied, every signal net routed again)
and r21 (stopped in its route) missed as well. The frozen check passes:
outline, pins, pin order, macro places, placement and clock tree are those
of the base, and the project's own checks pass on r22: the same-place check
(die, 40 macros, 1,231 pins), the scan shift through all 16 chains (15,630
flops) and the four-state reset check. Closing the level needs room that the frozen floorplan does not
give, or a change of the patch's RTL (review row E8); neither is made. CI
runs the ECO level through its route and holds it to these rows, but does
not run eqcheck on it: on r22 that proof was undecided after 2,670 s.

Closed since r14:

- Slew: the slew stage after the routed repair swaps the drivers of the pins
  over 300 ps to SLVT and repairs the rest with the placed cells held, with
  `scan_en` free so that the scan enable tree is seen (`runs/r15_slew.rst`);
  sign-off reads no pin over 320 ps at any corner.
- The constraint audit: at patience 4 it passed in the whole sign-off.

Closed before (r14 and earlier): setup at SS by the ECO stage's routed
repair on extracted wires (`runs/r14_routed_repair.rst`), the mutants of the
ECC run and the one-cell queues, and the hand-off views of each level (GDS,
abstract LEF, Liberty at SS, TT and FF written one corner a session, netlist,
SPEF per corner, the SDC of each mode written out in full, the pin order
table), read back and held to each other by `make check-views`.

Also open, outside sign-off's rows:

- Mutant survivors that no port can show: the reset of the tail register and
  the no-buffer drop (the specification gives the reason), and select-flag
  writes of rows above about 192, which the credit cap and the lowest-free-row
  rule never use.
- With quotas above the credit cap, the per-client credits after settling
  differed from the reference model by up to 9 while the totals matched; the
  bench keeps quotas below the cap, and this was not followed further.
- The queue model's drain check runs at quota 2 for client 0, not at the full
  model size, where its liveness pass does not finish.
- The data macros' `wd_in` pins carry no Liberty slew limit, so neither the
  flow nor sign-off checks their slew; the flow's extraction reads up to
  about 850 ps there.
- The placement and routed repairs still take the scan enable tree apart in
  part; only the slew stage mends what they leave.
- The late change: specified, reviewed (rows E1 to E8; E8, the pair parity
  read and selects, is not fixed), patched and passing its twelve bench runs
  on the patched RTL (`make eco-bench`); its layout stages run in `make
  signoff` but miss as listed above. The patch now takes over nets of the
  layout whose response to random patterns equals the patched ones'
  (`scripts/eco_patch.py`); the cause of the earlier refusal by the
  equivalence check was found (the patch held `scan_mode` at 0, the check
  does not) and fixed in r22, whose netlist the check then left undecided.
  The parity check's XOR tree, synthesized from FAx1 full adders, is the
  worst path of r22 and was not repaired.

The sign-off command is the project's sign-off and stands outside the
repository; nothing here copies or wraps its checks. Commands, options and
messages of the implementation tools are kept in `tools/` (see
`tools/README.rst`).


## Release 1.0

Release 1.0 is the base level `suriname_tm` as signed off, with the late
change recorded as not signed off. It is commit aee5210, which added this
section.

- `suriname_tm`: signed off. `make signoff` from a clean checkout of 49beb72
  (r19) ends `SIGNOFF PASS suriname_tm: 28 passed`; its record is
  `runs/r19_signoff.rst`, its figures `runs/signoff.csv`. The layout,
  constraints and flow of the base have not changed since 49beb72: r20
  rebuilt it from the committed sources with the same figures at every
  stage. `signoff run signoff/suriname_tm.toml --release -j 8` on r20,
  started at 22:13, had passed every check that it had finished when this
  release was recorded at 00:00 (lock, size, placement, design, structure,
  grid, crossings, bench, coverage, macros, equiv, lvs, parasitics,
  electrical, slack, corners, power, rtl, routing, gatesim, ir, drc,
  mutants; frozen, rebuilt and antenna not applicable), but the constraint
  audit (sdc, constrained, exceptions, clocks; 6,407 s in r19) had not
  ended, so that run gave no verdict and is not part of the record: the
  release bars are not shown as met.
- `suriname_tm_eco`: not signed off; every miss stands in `signoff/pending`
  with its figure (r22, `runs/r20_eco.rst`), and its layout picture is
  `runs/r22_eco_buses.png`. Its hand-off views could not be built: `make
  views LEVEL=suriname_tm_eco LEVEL_OUT=build/flow_eco` stopped at the first
  Liberty view, whose extraction refuses the layout's 1,299 faults (the
  router violations left in r22's wires).
- Hand-off views of the base (GDS, abstract LEF, Liberty at SS, TT and FF,
  routed netlist, SPEF per corner, the SDC of each mode in full, the pin
  order) are built by `make views` and held to each other by `make
  check-views`; `doc/integration.rst` tells how to read them.
- Not done for this release: a `make signoff` of both levels from one clean
  checkout started in the same session as the release (the base's record is
  r19's, the ECO level's figures are r22's stages), and the ECO level's
  sign-off beyond its frozen check.

## RTL freeze

The RTL is frozen at commit 2d5358a, the last change to `rtl/`. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message; the late change is a patch in `eco/` that
make applies to a copy.

The outline was frozen with it, and the specification's limits hold it as
goals:

| Figure | Value |
| --- | --- |
| die width | 343.44 um |
| die height | 171.72 um |
| `die_area_um2` | 58,975.52 |
| core | 336.312 x 170.640 um |


## Building

The build needs the machine's open tools (OpenROAD, Yosys, Verilator,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`), the
team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names together with every command and option they take, and the
`signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make synth` | synthesizes the RTL that `design.json` lists into `build/synth/` |
| `make bench` | builds the testbench and runs its nine runs |
| `make model` | runs the Murphi models of the queue pipeline and the register bridge |
| `make cases` | regenerates the directed cases in `tests/cases/` from the reference model |
| `make layout` | takes the netlist through floorplan, scan, placement, clock tree, routing and ECO to GDS and hand-off views in `build/flow/` |
| `make views`, `make check-views` | builds the hand-off views of a level (`LEVEL`, `LEVEL_OUT`) and holds them to each other; `check-views-case` shows the check refusing bad views |
| `make signoff` | rebuilds every stage of both levels from a clean build folder: the base to GDS, `signoff run signoff/suriname_tm.toml` with every check, the project's own checks and the views check, then the ECO level on the base's final database, its sign-off and its own checks |
| `make eco-bench` | applies the late change's patches in `eco/` to copies and runs the testbench on them |
| `make eco-layout` | builds the ECO level on the base's final database into `build/flow_eco/`: patched synthesis, patch, placement of the new cells, clocks and chains, route of the changed nets, shift-mode hold, repair, GDS |
| `make check-eco-route`, `make check-eco-flow` | hold the ECO level's route and final figures to `signoff/pending`; `make check-eco-place` holds its macros and pins to the base's |
| `make eco-equiv`, `make eco-equiv-routed` | eqcheck of the ECO level's final or routed netlist against the patched RTL, `scan_en` held at 0 (`EQUIV_RESET` names a reset to start from) |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make check-targets` | the project's own checks; each has a `-case` target that shows it refusing a bad input |
| `bash .ci/run` | what CI runs |

A whole sign-off takes about three hours of its own at patience 4, on top of
the flow's hour and a half, so `make signoff` is best started early.
`build/` is a working folder and is never committed. Open items stand in
`signoff/pending`.
