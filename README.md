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
r14 is `runs/r14_routed.png`, the late change's layouts of r23, r25, r27 and
r28 `runs/r23_eco_buses.png`, `runs/r25_eco_buses.png`,
`runs/r27_eco_buses.png` and `runs/r28_eco_buses.png`).

## Targets and results

Figures come from run r19, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from a clean checkout of 49beb72 (`runs/r19_signoff.rst`), unless the row
names another run. r23, `make signoff` from a clean checkout of 3b6b8e7 in
this session, rebuilt the base with the same figures at every stage and a
final DEF and netlist that are byte for byte those of r19's sources
(`runs/r23_signoff.rst`); its release run is in Release 1.0. Timing is at SS (0.63 V, 100 C) with 5% OCV and the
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
| Sign-off verdict | SIGNOFF PASS | `suriname_tm`: SIGNOFF PASS, 28 checks passed (r19); release run on r23: SIGNOFF PASS, 29 checks passed; `suriname_tm_eco`: not signed off | sign-off, r19 and r23 |

The late change, `suriname_tm_eco`, against the same targets. Its figures
come from r27, the ECO with review row E8's change of the patch (commit
82db958) and the flow's defaults (whole cones copied, new cells placed in
zones from minimum cuts and repaired before their route, changed nets routed
alone), run stage by stage at 4 threads on r20's base, which is byte for byte
r23's and r26's; its whole sign-off, `signoff run
signoff/suriname_tm_eco.toml -j 8` on it, ran to its end on 2026-12-23
(`runs/r26_signoff.rst`). r28 is the same change with nets of the layout
taken over.

| Target | Specification or plan | Measured | Run |
| --- | --- | --- | --- |
| Outline, pins, pin order, macro places, placement, clock tree | unchanged from `suriname_tm` | kept: the frozen check passed 7 of 7 items | sign-off, r27 |
| Macro and pin places, own check | identical to the base's | die, 40 macros and 1,231 pins at the same places; a layout with one macro moved refused | `make check-eco-place`, r23 |
| Cells added | at most 1,500 | 2,385 (2,082 by the whole-cone patch); r28's patch alone 949 | sign-off goals, r27; flow, r28 |
| Nets rerouted | at most 5,000 | 10,247 | sign-off goals, r27 |
| Router violations | none | 1,130 in sign-off (1,002 after the flow), nearly all at x 200 to 225 um over bank 3's macro column; r28: 386 | sign-off routing, r27; flow, r28 |
| DRC and LVS | no marker beyond a stock block's | 75 markers beyond a stock block's; 251 shorts | sign-off drc and lvs, r27 |
| Setup at SS | slack not negative | -126.1 ps (the kept parity into the pair parity registers through the copied decode of the client), +97.9 ps at TT | sign-off slack, r27 |
| Hold | slack not negative | met in both modes at every corner, worst +1.8 ps at FF | sign-off slack, r27 |
| Slew and capacitance | at most 320 ps, Liberty's capacitance | 27 pins over at SS, 7 at TT, 5 at FF (worst 491.8 ps); none over capacitance | sign-off electrical, r27 |
| Equivalence | every register's next state equal, `scan_en` held at 0 | sign-off's equiv passed 6 of 6 items; the routed netlist proved equal to the patched RTL | sign-off, r27; `make eco-equiv-routed`'s check on r27 |
| Gate-level simulation | the bench on the netlists | 18 of 18 items passed | sign-off gatesim, r27 (run apart, see below) |
| Bench, coverage and mutants on the patched RTL | all runs pass, 90% coverage, mutants as the base | bench 13 of 13, coverage 3 of 3, mutants 2 of 2 items passed | sign-off, r27 (run apart, see below) |
| Power and static IR drop | reported; 3% per rail | 164.7 mW at TT on the workload; VDD 2.10%, VSS 2.64% | sign-off power and ir, r27 (run apart) |
| Scan shift and reset | every chain shifts, no X out of reset | r23: SCAN PASS (16 chains), RESET-X PASS | own checks, r23 |
| Hand-off views | built and checked | not built: extraction refuses the layout's faults | `make check-views`, r23 |
| Sign-off verdict | SIGNOFF PASS | not signed off | sign-off, r27 |

The whole sign-off of r27 named the frozen macro models, so its bench and
the checks that rest on the bench (coverage, mutants, gatesim, power, ir)
could not build, and its constraint audit stopped at the default time-out;
both settings are mended (commits 92a06f4 and ee2b198) and those checks
were run apart on the same layout, as `runs/r26_signoff.rst` records.

## What is closed and what is open

`suriname_tm` is signed off: the whole sign-off of r19, run by `make
signoff` from a clean checkout of 49beb72, ends `SIGNOFF PASS suriname_tm: 28
passed`, with `signoff/pending` holding no row of that level, and the
project's own checks and the views check pass on it (`runs/r19_signoff.rst`).
`signoff run signoff/suriname_tm.toml --release -j 8` on r23's rebuild of
it, alone on the machine from 03:53 to 06:13, ends `SIGNOFF PASS
suriname_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`: the release bars are met (see Release 1.0).

The late change, `suriname_tm_eco`, is not signed off. Eight ECO runs
have been made on the signed-off design, each at the cause that the one
before showed (`runs/r20_eco.rst`, `runs/r23_signoff.rst`,
`runs/r26_signoff.rst`): r19 and r23 copied whole cones and placed new
cells at the mean of their neighbours (4,588 and 3,994 router violations
left); r21 and r22 took over nets of the layout, which the equivalence
checks refused (r21 the project's, r22 sign-off's); r24 and r25 place the
new cells in zones from minimum cuts and r25 repairs them before their route
(826 left); r27 makes review row E8's change of the patch (the pair parity
read in cycle 2 beside the pair, no read in cycle 1 and no bypass), which
leaves 1,002 with whole cones copied, since each pair parity register still
brings a decode of the client of its own across bank 3's macro column; r28
takes over the layout's own decode and leaves 386, but the project's
equivalence check did not decide on it within its budget, so it is not the
default. r27's whole sign-off ran to its end: routing, drc, lvs, slack
(setup -126.1 ps) and electrical stay open and the goals of cells added
and nets rerouted are missed, each in `signoff/pending` with its figure.
CI runs the ECO level through its route, holds it to those rows and proves
its routed netlist equal to the patched RTL with `scan_en` held at 0.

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
- The late change: specified, reviewed (rows E1 to E8; E8's change is made,
  and its miss stands in the routing row), patched and passing its twelve bench runs
  on the patched RTL (`make eco-bench`); its layout stages run in `make
  signoff` but miss as listed above. The take-over of layout nets by random
  patterns (`ECO_PATCH_FLAGS=` empty) is not the default: on r22 sign-off's
  equivalence found two registers that its patterns had missed, and on r28
  the project's check did not decide.
- r24, r25, r27 and r28 ran the ECO stages on r20's base, not by `make
  signoff` from a clean checkout; the clean run of this session, r26, was
  stopped after its base layout (the sign-off command refuses `--release`
  and `--record` in one run), and r23's ECO level is the earlier default's.
- The ECO level's constraint audit, run apart on r27 at patience 4: sdc,
  constrained and exceptions pass; clocks fails (78 clock pins over 60 ps at
  TT, worst 112.6 ps), listed in `signoff/pending`. Its power and IR drop
  pass when run apart on r27.

The sign-off command is the project's sign-off and stands outside the
repository; nothing here copies or wraps its checks. Commands, options and
messages of the implementation tools are kept in `tools/` (see
`tools/README.rst`).


## Release 1.0

Release 1.0 is the base level `suriname_tm` as signed off, with the late
change recorded as not signed off. It is commit 3d474a3, which wrote this section
in its present form; the first record of it was aee5210.

- `suriname_tm`: signed off. `make signoff` from a clean checkout of 49beb72
  (r19) ends `SIGNOFF PASS suriname_tm: 28 passed`; its record is
  `runs/r19_signoff.rst`, its figures `runs/signoff.csv`. r23 rebuilt it from
  a clean checkout of 3b6b8e7 in this session: the same figures at every
  stage and the same final DEF and netlist, byte for byte; its own checks
  and the views check passed. `signoff run
  signoff/suriname_tm.toml --release -j 8` on r23's build, alone on the
  machine from 03:53 to 06:13 with the locked limits beside it, ends
  `SIGNOFF PASS suriname_tm: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`, the constraint audit included (8,384 s) and its
  record check holding every figure to r19's: the release bars are met.
  The release run on r20 begun earlier in this session was ended by the
  kernel for lack of memory while other runs went beside it, and the one of
  the session before had not ended when that session did; this one ran
  alone.
- `suriname_tm_eco`: not signed off; every miss stands in `signoff/pending`
  with its figure (r27's whole sign-off, `runs/r26_signoff.rst`), and its
  layout pictures are `runs/r27_eco_buses.png` and `runs/r28_eco_buses.png`.
  Its hand-off views could not be built: extraction refuses the faults that
  the router leaves in its wires.
- Hand-off views of the base (GDS, abstract LEF, Liberty at SS, TT and FF,
  routed netlist, SPEF per corner, the SDC of each mode in full, the pin
  order) are built by `make views` and held to each other by `make
  check-views`; `doc/integration.rst` tells how to read them.
- Not done for this release: a `make signoff` from a clean checkout that
  ran to its end on both levels (r23's base sign-off was ended for memory,
  r26 was stopped after the base layout), and the ECO level's views. The
  base level's files are unchanged since the release commit; the later
  commits change the ECO patch, its configuration and the documents.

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
| `make signoff` | rebuilds every stage of both levels from a clean build folder: the base to GDS; then `signoff run signoff/suriname_tm.toml` with every check, the project's own checks and the views check, while the ECO level is built on the base's final database; then the ECO level's sign-off with its own checks beside it |
| `make eco-bench` | applies the late change's patches in `eco/` to copies and runs the testbench on them |
| `make eco-layout` | builds the ECO level on the base's final database into `build/flow_eco/`: patched synthesis, patch, placement of the new cells (zones from minimum cuts, `scripts/eco_zones.py`), clocks and chains, repair of the new cells and route of the changed nets, shift-mode hold, repair, GDS |
| `make check-eco-route`, `make check-eco-flow` | hold the ECO level's route and final figures to `signoff/pending`; `make check-eco-place` holds its macros and pins to the base's |
| `make eco-equiv`, `make eco-equiv-routed` | the equivalence check of the ECO level's final or routed netlist against the patched RTL, `scan_en` held at 0 (`EQUIV_RESET` names a reset to start from) |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make check-targets` | the project's own checks; each has a `-case` target that shows it refusing a bad input |
| `bash .ci/run` | what CI runs |

A whole sign-off of one level takes about two hours at patience 4, and its
process alone holds 12 to 15 GB of memory, with about 3 GB for each audit
session: two sign-off runs side by side outgrew the machine's 48 GB in r23,
so `make signoff` runs them one after the other, and is best started early.
`build/` is a working folder and is never committed. Open items stand in
`signoff/pending`.
