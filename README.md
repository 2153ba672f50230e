# Suriname-TM

Suriname-TM is the FlexE client traffic manager of one 400G FlexE group in a
router's egress. It stores 64-byte cells from the egress traffic manager in
per-client linked lists in four SRAM banks, returns credits for them, and
answers every slot request of the FlexE shim, exactly 7 cycles later, with the
head cell of the client that the calendar assigns to the slot. It is one flat
block, `suriname_tm`, in ASAP7 at 1.2 GHz, with 80 clients, 40 SRAM macros
and about 65,000 synthesized standard cells.

![Layout of suriname_tm, run r29: macro outlines over the cells, M6 in orange and M7 in blue](runs/r29_buses.png)

The specification, interface description, integration notes, pin order and
review table are in `doc/`. Run records are in `runs/` (the layouts of r29,
base and ECO level, are `runs/r29_buses.png` and `runs/r29_eco_buses.png`;
earlier pictures are listed in `runs/README.rst`).

## Targets and results

Figures come from run r29 (`runs/r29_signoff.rst`): the RTL with QUOTA writes
held to the credit cap and the core reset's release sampled once, laid out
from synthesis by `make gds THREADS=8` (layout inputs of commit d811896) and
signed off by `signoff run signoff/suriname_tm.toml -j 8 --record` on that
build. CI's clean checkout of 08c0ea6 rebuilt the same synthesized netlist,
final DEF and routed netlist, byte for byte. Timing is at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, hold at every corner. Every
figure that rests on the fakeram macros' timing is an estimate, because they
have only a typical view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in and out | 1 cell per cycle each way | 1.000 and 1.000 | sign-off bench, workload run, r29 |
| Slot request to response | fixed, at most 7 cycles | 7 cycles, spread 0, in every run | sign-off bench, all eleven runs, r29 |
| Quota writes above the credit cap | refused, slot owners keep their rate | ERROR, nothing written; in each 5,000-cycle window every request for a slot of a client within its quota answered with a cell (5,000 cells; 2,500 in the idle-client case at 16 clients, where the refused writes leave half the slot owners without quota), at 80 and 16 clients | `quota_hog`, `quota_held` (sign-off bench) and `make bench-16`, r29 |
| Reset release | a request in the first cycle with the init outputs low is taken | taken, with the core synchronizer's first stage held one edge longer as well | `make bench-reset`, r29 |
| Synthesized size | about 82,000 cells, `NUM_CLIENTS` 16 to 80 | 65,324 cells, 15,346 registers at 80 clients | `make synth` and sign-off, r29 |
| SLVT share | at most 35% of cells | 8.8% synthesized; 26.7% (23,030 of 86,296 cells) in the layout | `make check-targets`, r29 |
| Starting utilization | 63% | 63.06% of the frozen core (core 336.312 x 170.640 um, die 343.440 x 171.720 um) | `make check-targets`, r29 |
| Outline | frozen: 343.44 x 171.72 um, 58,975.52 um2 | 343.44 x 171.72 um, all six outline goals met | sign-off goals, r29 |
| Placed setup slack | -42 ps or better | +33.2 ps | flow of r29 |
| Core clock 1.2 GHz, setup | slack not negative | +25.3 ps at SS, +155.4 ps at TT, +212.2 ps at FF | sign-off, r29 |
| Hold, both modes | slack not negative | +6.1 ps at FF in func and in shift | sign-off, r29 |
| Shift mode on the routed layout, flow | slack not negative | setup +7,661.5 ps at SS, hold +9.5 ps at FF | `make check-flow`, r29 |
| Slew and capacitance | at most 320 ps, Liberty's capacitance | 0 pins over at any corner in either mode | sign-off electrical, r29 |
| Port budgets | 375, 415, 335, 335 ps, AHB 1.0 ns, scan 2.0 ns in shift | met: the slack check, and the constraint audit (sdc, constrained, exceptions, clocks) at patience 4 in 3,256 s | sign-off, r29 |
| Port register skew | reported | 15.9 ps at SS | sign-off, r29 |
| Macro clock lead | balanced, or leading by at most 70 ps at SS | -37.9 to +11.7 ps against the register mean | `make check-targets`, r29 |
| Static IR drop | 3% per rail | VDD 2.11%, VSS 2.61%, at the macros' Liberty power (3.37 mW each) | sign-off, r29 |
| Power | reported | 162.8 mW at TT on the workload, 134.7 mW of it in the macros | sign-off, r29 |
| Equivalence | routed netlist equal to the RTL | sign-off's equiv 6 of 6 and rtl 7 of 7; `make equiv` proves the routed netlist equal to the RTL with `scan_en` held at 0 in CI | sign-off, r29; CI |
| Line and branch coverage | 90% | 99.47% of lines, 98.94% of branches | sign-off, r29 |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | sign-off, r29 |
| Router violations | none | 0 | flow and sign-off routing, r29 |
| DRC and LVS | no marker beyond a stock block's | both pass | sign-off, r29 |
| Sign-off verdict | SIGNOFF PASS | `suriname_tm`: SIGNOFF PASS, 28 passed (r29); release run on the clean checkout of 08c0ea6: SIGNOFF PASS, 29 passed; `suriname_tm_eco`: not signed off | sign-off, r29 |

The late change, `suriname_tm_eco`, against the same targets, on r29's base.
Its figures come from the ECO stages of `make eco-layout THREADS=4` with the
flow's defaults (whole cones copied, new cells in zones from minimum cuts,
repaired before their route, changed nets routed alone) and from its whole
sign-off, `make eco-signoff THREADS=8`, on that build. That run's own process
was ended by the kernel for lack of memory, while the base's release run went
beside it, after every check but the constraint audit and the goals had
ended; those were run again on the same build with `--only`.

| Target | Specification or plan | Measured | Run |
| --- | --- | --- | --- |
| Outline, pins, pin order, macro places, placement, clock tree | unchanged from `suriname_tm` | kept: the frozen check passed 7 of 7 items | sign-off, r29 |
| Macro and pin places, own check | identical to the base's | die, 40 macros and 1,231 pins at the same places; a layout with one macro moved refused | `make check-eco-place`, r29 |
| Cells added | at most 1,500 | 2,739 (2,179 by the whole-cone patch) | sign-off goals, r29 |
| Nets rerouted | at most 5,000 | 7,963 | sign-off goals, r29 |
| Router violations | none | 183 after the flow (CI's route: 183), in the spine at x 200 to 210 um and 160 to 170 um | flow and sign-off routing, r29 |
| DRC and LVS | no marker beyond a stock block's | 24 markers beyond a stock block's (M6.S.2 14, V5 5, V6 3, M4 2); 80 shorts | sign-off drc and lvs, r29 |
| Setup at SS | slack not negative | -125.5 ps (u_enqueue.e2_client[2] through the copied decode of the client to the link macro's bit 31), 266 of 34,263 endpoints | sign-off slack, r29 |
| Hold | slack not negative | met in both modes at every corner | sign-off slack, r29 |
| Slew and capacitance | at most 320 ps, Liberty's capacitance | 17 pins over at SS, 6 at TT and FF in each mode (worst 401.6 ps, the scan enable of the link clock gates of the pair parity); none over capacitance | sign-off electrical, r29 |
| Equivalence | every register's next state equal, `scan_en` held at 0 | sign-off's equiv 6 of 6 and rtl 7 of 7; the routed netlist proved equal to the patched RTL | sign-off, r29; `make eco-equiv-routed`, r29 and CI |
| Gate-level simulation | the bench on the netlists | 22 of 22 items passed | sign-off gatesim, r29 |
| Bench, coverage and mutants on the patched RTL | all runs pass, 90% coverage, mutants as the base | bench 15 of 15, coverage 3 of 3, mutants 2 of 2 items passed | sign-off, r29 |
| Power and static IR drop | reported; 3% per rail | both pass | sign-off power and ir, r29 |
| Constraint audit | as the base | sdc, constrained and exceptions pass; clocks open: clock slew at TT 148.1 ps against 60 ps, 44 of 15,567 clock pins over | sign-off, r29 (run again with `--only`, see below) |
| Hand-off views | built and checked | not built: extraction refuses the layout's 174 faults (RCX-0577) | `make views LEVEL=suriname_tm_eco`, r29 |
| Sign-off verdict | SIGNOFF PASS | not signed off: routing, drc, lvs, slack, electrical and clocks open, goals missed | sign-off, r29 |

## What is closed and what is open

`suriname_tm` is signed off: the whole sign-off of r29 ends `SIGNOFF PASS
suriname_tm: 28 passed`, with `signoff/pending` holding no row of that
level, and the project's own checks (scan, reset X, targets, flow) and the
views check pass on its build (`runs/r29_signoff.rst`). `signoff run
signoff/suriname_tm.toml --release -j 8` on the build of CI's clean checkout
of 08c0ea6 (the same netlists and final DEF as r29, byte for byte), with the
locked limits beside it, ends `SIGNOFF PASS suriname_tm: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, its record check
holding every figure to r29's: the release bars are met (see Release 1.0).

Closed in r29:

- QUOTA writes that would take the quotas above the credit cap end with
  ERROR and write nothing, so the quotas never exceed the cap and a client
  that owns slots within its quota keeps being paid, whatever other clients
  hold. The bench shows both starving cases (a client without a slot and
  idle clients holding credits) at 80 and 16 clients, failing on the earlier
  RTL and passing now.
- The core reset's release is sampled once into `clk`. The init outputs are
  registered from the core synchronizer's output and fall one edge after the
  core leaves reset, so a request in their first low cycle is taken, also
  with the first stage held one edge longer (`make bench-reset`, RTL only,
  since it forces a flop inside the design).
- The flow check holds each route figure to the figure of a pending row of
  its own sign-off item, and the routed databases of both levels are timed
  in the shift mode as well; refusal cases show both (`make check-flow-case`).
- The gather merges banks 0 and 1 first through a kept net, and the
  floorplan keeps the frozen core; with both, the new netlist routes with no
  congestion warning (the first two layouts of it failed global routing,
  `runs/r29_signoff.rst`).

The late change, `suriname_tm_eco`, is not signed off. On r29's base the
default ECO (whole cones copied) leaves 183 router violations, against 1,002
on the earlier base (r27), in the spine at x 200 to 210 um and 160 to 170
um, where the copied decodes of the client cross to the pair parity
registers; setup misses by 125.5 ps at SS on the same cones, and the scan
enable of the pair parity's clock gates is over the slew limit. Each miss
stands in `signoff/pending` with its figure. CI runs the ECO level through
its route, holds its figures to those rows and proves its routed netlist
equal to the patched RTL with `scan_en` held at 0.

Also open, outside sign-off's rows:

- Mutant survivors that no port can show: the reset of the tail register and
  the no-buffer drop (the specification gives the reason).
- The queue model's drain check runs at quota 2 for client 0, not at the full
  model size, where its liveness pass does not finish. The register bridge's
  model leaves out the register file's quota refusal, which returns with
  the acknowledge like a read's data.
- The data macros' `wd_in` pins carry no Liberty slew limit, so neither the
  flow nor sign-off checks their slew.
- The ECO level's hand-off views, and a `make signoff` from a clean checkout
  that ran to its end on both levels: not done (r29's two levels were signed
  off stage by stage on one build, whose base CI's clean checkout rebuilt
  byte for byte).
- The base flow's func hold figure in the route summary comes from a session
  with both corners loaded, where port paths can read optimistic; the
  shift-mode figures are timed one corner a session.

The sign-off command is the project's sign-off and stands outside the
repository; nothing here copies or wraps its checks. Commands, options and
messages of the implementation tools are kept in `tools/` (see
`tools/README.rst`).

## Release 1.0

Release 1.0 is the base level `suriname_tm` as signed off in r29, with the
late change recorded as not signed off. The design files of the release are
those of commit 08c0ea6; the commits after it add run records, open items
and this README.

- `suriname_tm`: signed off. The whole sign-off of r29 ends `SIGNOFF PASS
  suriname_tm: 28 passed` and wrote `runs/signoff.csv`. CI's run on a clean
  checkout of 08c0ea6 passed every step (10 of 10) and rebuilt the
  synthesized netlist, the final DEF and the routed netlist of r29 byte for
  byte (the GDS differs only in the time stamps that the merge writes).
  `signoff run signoff/suriname_tm.toml --release -j 8` on that clean build,
  from 02:50 to 03:46 on 2026-12-24, ends `SIGNOFF PASS suriname_tm: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the
  lock and the record check included.
- `suriname_tm_eco`: not signed off; every miss stands in `signoff/pending`
  with its figure (`runs/r29_signoff.rst`), and its layout picture is
  `runs/r29_eco_buses.png`. Its hand-off views could not be built:
  extraction refuses the faults that the router leaves in its wires.
- Hand-off views of the base (GDS, abstract LEF, Liberty at SS, TT and FF,
  routed netlist, SPEF per corner, the SDC of each mode in full, the pin
  order) are built by `make views` and held to each other by `make
  check-views`, which passed on r29; the pin order is unchanged from
  `doc/pin_order.txt`, and `doc/integration.rst` tells how to read the views.
- Not done for this release: a `make signoff` from a clean checkout that
  ran to its end on both levels (the levels of r29 were built and signed
  off stage by stage), and the ECO level's views.

## RTL freeze

The RTL was frozen at commit 2d5358a. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message; the late change is a patch in `eco/` that make applies to a copy.
Changes since the freeze: the refused quota writes (eda440c), the reset
release sampled once (e138fc0, then d811896, which registers the init
outputs from the core synchronizer's output), and the gather's kept west
merge (99f67e9), each with its failing case or report in the commit message.

The outline was frozen with it, and the floorplan keeps the core and macro
field of that freeze. The specification's limits hold the outline as goals:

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
| `make bench` | builds the testbench and runs its eleven runs, those of the sign-off bench |
| `make bench-16`, `make bench-reset` | the quota runs at 16 clients, and the reset release with the core synchronizer's first stage held (RTL only) |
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

A whole sign-off of the base took 54 minutes at `-j 8` in r29, 3,256 s of
it in the constraint audit, and the base layout about eight minutes to GDS at
8 threads. A sign-off run alone holds 12 to 15 GB of memory, with about 3 GB
for each audit session: two sign-off runs side by side outgrew the machine's
48 GB in r23, so `make signoff` runs them one after the other.
`build/` is a working folder and is never committed. Open items stand in
`signoff/pending`.
