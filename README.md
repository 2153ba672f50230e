# Suriname-TM

Suriname-TM is the FlexE client traffic manager of one 400G FlexE group in a
router's egress. It stores 64-byte cells from the egress traffic manager in
per-client linked lists in four SRAM banks, returns credits for them, and
answers every slot request of the FlexE shim, exactly 7 cycles later, with the
head cell of the client that the calendar assigns to the slot. It is one flat
block, `suriname_tm`, in ASAP7 at 1.2 GHz, with 80 clients, 40 SRAM macros
and about 67,000 synthesized standard cells.

![Layout of suriname_tm, run r30: macro outlines over the cells, M6 in orange and M7 in blue](runs/r30_buses.png)

The specification, interface description, integration notes, pin order and
review table are in `doc/`. Run records are in `runs/` (the layouts of r30,
base and ECO level, are `runs/r30_buses.png` and `runs/r30_eco_buses.png`;
earlier pictures are listed in `runs/README.rst`).

## Targets and results

Figures come from run r30 (`runs/r30_signoff.rst`): the RTL whose QUOTA
check counts what every client holds, built from a clean checkout of 191f659
by `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, which rebuilt both
levels from synthesis and signed them off one after the other (07:18 to
09:07 on 2026-12-24). The base's final DEF is byte for byte the one of the
same flow at 2 threads. Timing is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, hold at every corner. Every figure that rests on
the fakeram macros' timing is an estimate, because they have only a typical
view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in and out | 1 cell per cycle each way | 1.000 and 1.000 | sign-off bench, workload run, r30 |
| Slot request to response | fixed, at most 7 cycles | 7 cycles, spread 0, in every run | sign-off bench, all twelve runs, r30 |
| Quota writes | refused when the new quota and, for every other client, the larger of its quota and what it holds would exceed the credit cap; slot owners keep their rate | ERROR, nothing written; in each 5,000-cycle window every request for a slot of a client within its quota answered with a cell (5,000 of 5,000; 2,500 in the idle-client case at 16 clients), also while another client holds 592 credits above a lowered quota (0 of 5,000 on 0b4ad53's RTL), at 80 and 16 clients | `quota_hog`, `quota_held`, `quota_move` (sign-off bench) and `make bench-16`, r30 |
| Reset release | a request in the first cycle with the init outputs low is taken | taken, with the core synchronizer's first stage held one edge longer as well | `make bench-reset`, r30 |
| Synthesized size | about 82,000 cells, `NUM_CLIENTS` 16 to 80 | 67,380 cells, 15,368 registers at 80 clients | `make synth` and sign-off, r30 |
| SLVT share | at most 35% of cells | 8.7% synthesized; 25.5% (22,549 of 88,368 cells) in the layout | `make check-targets`, r30 |
| Starting utilization | 63% | 63.40% of the frozen core (core 336.312 x 170.640 um, die 343.440 x 171.720 um) | `make check-targets`, r30 |
| Outline | frozen: 343.44 x 171.72 um, 58,975.52 um2 | 343.44 x 171.72 um, all six outline goals met | sign-off goals, r30 |
| Placed setup slack | -42 ps or better | +15.7 ps | flow of r30 |
| Core clock 1.2 GHz, setup | slack not negative | +8.5 ps at SS, +118.9 ps at TT, +168.5 ps at FF | sign-off, r30 |
| Hold, both modes | slack not negative | +3.6 ps at FF in func and in shift | sign-off, r30 |
| Shift mode on the routed layout, flow | slack not negative | setup +7,662.4 ps at SS, hold +5.4 ps at FF | `make check-flow`, r30 |
| Slew and capacitance | at most 320 ps, Liberty's capacitance | 0 pins over at any corner in either mode | sign-off electrical, r30 |
| Port budgets | 375, 415, 335, 335 ps, AHB 1.0 ns, scan 2.0 ns in shift | met: the slack check, and the constraint audit (sdc, constrained, exceptions, clocks) at patience 4 in 2,896 s | sign-off, r30 |
| Port register skew | reported | 16.3 ps at SS | sign-off, r30 |
| Macro clock lead | balanced, or leading by at most 70 ps at SS | -10.1 to +20.7 ps against the register mean | `make check-targets`, r30 |
| Static IR drop | 3% per rail | VDD 2.06%, VSS 2.61%, at the macros' Liberty power (3.37 mW each) | sign-off, r30 |
| Power | reported | 162.2 mW at TT on the workload, 134.7 mW of it in the macros | sign-off, r30 |
| Equivalence | routed netlist equal to the RTL | sign-off's equiv 6 of 6 and rtl 7 of 7; `make equiv` proves the routed netlist equal to the RTL with `scan_en` held at 0 in CI | sign-off, r30; CI |
| Line and branch coverage | 90% | 99.32% of lines, 98.52% of branches | sign-off, r30 |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 18 of 20 | sign-off, r30 |
| Router violations | none | 0 | flow and sign-off routing, r30 |
| DRC and LVS | no marker beyond a stock block's | both pass | sign-off, r30 |
| Sign-off verdict | SIGNOFF PASS | `suriname_tm`: SIGNOFF PASS, 28 passed (r30); `suriname_tm_eco`: not signed off | sign-off, r30 |

The late change, `suriname_tm_eco`, against the same targets, on r30's base,
from the same `make signoff`: its ECO stages with the flow's defaults (whole
cones copied, new cells in zones from minimum cuts, repaired before their
route, changed nets routed alone), built beside the base's sign-off, and its
whole sign-off after it (08:19 to 09:03), with the project's own checks.

| Target | Specification or plan | Measured | Run |
| --- | --- | --- | --- |
| Outline, pins, pin order, macro places, placement, clock tree | unchanged from `suriname_tm` | kept: the frozen check passed 7 of 7 items | sign-off, r30 |
| Macro and pin places, own check | identical to the base's | die, 40 macros and 1,231 pins at the same places; a layout with one macro moved refused | `make check-eco-place`, r30 |
| Cells added | at most 1,500 | 2,454 (2,067 by the whole-cone patch) | sign-off goals, r30 |
| Nets rerouted | at most 5,000 | 7,154 | sign-off goals, r30 |
| Router violations | none | 0 after the flow (45 after the first route of the changed nets, 0 after the nets of those were routed again) | flow and sign-off routing, r30 |
| DRC and LVS | no marker beyond a stock block's | every item passed; each check failed only on its pending row of r29, which nothing failed under any more (rows removed) | sign-off drc and lvs, r30 |
| Setup at SS | slack not negative | -76.8 ps (u_free_map.ready_row[19] to bit 31 of the bank 0 link macro's write data), 540 of 34,307 endpoints | sign-off slack, r30 |
| Hold | slack not negative | +3.7 ps at FF in both modes | sign-off slack, r30 |
| Slew and capacitance | at most 320 ps, Liberty's capacitance | 2 pins over at SS in each mode (worst 353.2 ps, the scan enable tree of the pair parity's link clock gates); none at TT or FF, none over capacitance | sign-off electrical, r30 |
| Equivalence | every register's next state equal, `scan_en` held at 0 | sign-off's equiv 6 of 6 and rtl 7 of 7; the final netlist proved equal to the patched RTL | sign-off, r30; `make eco-equiv`, r30; `make eco-equiv-routed` in CI |
| Gate-level simulation | the bench on the netlists | 24 of 24 items passed | sign-off gatesim, r30 |
| Bench, coverage and mutants on the patched RTL | all runs pass, 90% coverage, mutants as the base | bench 16 of 16, coverage 3 of 3 (99.35% of lines, 98.56% of branches), mutants 2 of 2 items passed | sign-off, r30 |
| Power and static IR drop | reported; 3% per rail | 162.5 mW at TT; VDD 2.06%, VSS 2.61% | sign-off power and ir, r30 |
| Constraint audit | as the base | sdc, constrained and exceptions pass; clocks open: clock slew at TT 113.1 ps against 60 ps, 31 of 15,589 clock pins over | sign-off, r30 |
| Hand-off views | built and checked | built; `make check-views` passed (readback setup -90.2 ps at SS, hold +5.4 ps at FF) | `make signoff`, r30 |
| Sign-off verdict | SIGNOFF PASS | not signed off: slack, electrical and clocks open, goals missed; routing, drc and lvs failed on r29's stale rows alone | sign-off, r30 |

## What is closed and what is open

`suriname_tm` is signed off: the base's sign-off within r30's `make signoff`
ends `SIGNOFF PASS suriname_tm: 28 passed`, with `signoff/pending` holding no
row of that level, and the project's own checks (scan, reset X, targets) and
the views check passed in the same run (`runs/r30_signoff.rst`).
The release bars and the release run are in Release 1.1.

Closed in r30:

- A QUOTA write is refused with ERROR, and writes nothing, when the new quota
  and, for every other client, the larger of its quota and what it holds
  (held credits, stored cells, the cell in its write cycle, a credit on the
  port) would exceed the credit cap. Lowering is never refused. The quotas,
  with what each client holds above its own, therefore never exceed the cap,
  and a client that owns slots within its quota keeps its rate while another
  holds credits above a lowered quota (`quota_move`, at 80 and 16 clients,
  failing on 0b4ad53's RTL). A move ends when the first client's excess has
  drained, and software repeats a refused raise until then (specification,
  Free-cell rule and credit cap).
- The specification states the credit grant in every cycle with an owed
  client under the cap, the round-robin order, and the rate of one client on
  every slot (the least of 1, q/7 and r/8; one cell per cycle at quota 8 or
  more whatever the other clients hold).
- The change was reviewed against the specification (design review, rows Q1
  to Q4).
- The flow repairs shift-mode hold on the routed base at FF alone, where the
  new netlist's chain head on `scan_in[4]` missed by 4.4 ps in sign-off
  before it (r30a).
- `make signoff` ran from a clean checkout to its end on both levels.

The late change, `suriname_tm_eco`, is not signed off. On r30's base the
default ECO (whole cones copied) routes with no violation (183 on r29's
base), and its views are built and agree, but setup misses by 76.8 ps at SS
on the paths into the pair parity's bit of the link macros, two buffers of
the scan enable tree of the pair parity's clock gates are over the slew
limit, 31 clock pins are over the clock slew limit at TT, and the patch adds
more cells and reroutes more nets than the goals allow. Each miss stands in
`signoff/pending` with its figure. The cause of the cleaner route was not
studied. CI runs the ECO level through its route, holds its figures to those
rows and proves its routed netlist equal to the patched RTL with `scan_en`
held at 0.

Also open, outside sign-off's rows:

- Mutant survivors that no port can show: the reset of the tail register and
  the no-buffer drop (the specification gives the reason), and in r30's
  sign-off the no-buffer arm of the excess update's claim test
  (`tm_credits`, survivor 31), which the same drop guards.
- The quota lowering sweep at the head of `quota_move` meets a stale credit
  beside a claim because a client at full rate keeps a slack of 3; nothing in
  the run checks that the coincidence happened, which only the mutant runs
  show (`runs/r30_signoff.rst`).
- The reference model's credit timing is abstract (a credit loop of 5
  cycles and a place loop of 7, against 7 and 8 in the RTL), so the bench
  holds the RTL to its cells, responses and registers, not to its credit
  timing (design review, row Q4).
- The queue model's drain check runs at quota 2 for client 0, not at the full
  model size, where its liveness pass does not finish. The register bridge's
  model leaves out the register file's quota refusal, which returns with
  the acknowledge like a read's data.
- Release 1.1 has no single release run with every check: CI's build has
  no GDS, so drc and lvs of the release run were run again with `--only`
  on the GDS merged from its final DEF (see Release 1.1).
- The ECO level's routing, lvs and drc were not run again after r29's stale
  rows were removed; every other item of those checks passed in r30.
- The data macros' `wd_in` pins carry no Liberty slew limit, so neither the
  flow nor sign-off checks their slew.
- The base flow's func hold figure in the route summary comes from a session
  with both corners loaded, where port paths can read optimistic; the
  shift-mode figures and the routed shift-mode repair use one corner a
  session. The ECO level's shift-mode repair still loads both corners; its
  final shift hold, timed at FF alone, is +5.4 ps (r30).

The sign-off command is the project's sign-off and stands outside the
repository; nothing here copies or wraps its checks. Commands, options and
messages of the implementation tools are kept in `tools/` (see
`tools/README.rst`).

## Release 1.1

Release 1.1 is the base level `suriname_tm` as signed off in r30, with the
late change recorded as not signed off. It replaces release 1.0 (r29, commit
08c0ea6), whose RTL let a raised quota be paid out of the places of a client
within its quota. The design files of the release are those of commit
191f659; the commits after it add run records, open items and this README.

- `suriname_tm`: signed off. r30's `make signoff` from a clean checkout of
  191f659 ends the base's sign-off with `SIGNOFF PASS suriname_tm: 28
  passed` and wrote `runs/signoff.csv`; the scan, reset-X, target and views
  checks passed in the same run. CI's script on a clean checkout of bf28b3c
  passed every step (10 of 10, 1,492 s) and rebuilt r30's final DEF byte
  for byte. `signoff run signoff/suriname_tm.toml --release -j 8` on that
  clean build (10:00 to 10:50 on 2026-12-24) ended `SIGNOFF FAIL
  suriname_tm: 27 passed; failed: drc, lvs`, the lock and the record check
  passed: CI's flow writes no GDS, and drc and lvs stopped on the missing
  `build/flow/final.gds`. The GDS was then merged from that build's final
  DEF by the flow's own GDS step, and `signoff run --only drc,lvs` on it
  passed both (lvs 7 of 7, drc 3 of 3 items, 10:51 to 11:01). No single release
  run holds every check of this release; a release run on a build with the
  GDS was not repeated.
- `suriname_tm_eco`: not signed off; every miss stands in `signoff/pending`
  with its figure (`runs/r30_signoff.rst`), and its layout picture is
  `runs/r30_eco_buses.png`. Its hand-off views are built and agree.
- Hand-off views of both levels (GDS, abstract LEF, Liberty at SS, TT and FF,
  routed netlist, SPEF per corner, the SDC of each mode in full, the pin
  order) are built by `make views` and held to each other by `make
  check-views`, which passed on r30; the pin order is unchanged from
  `doc/pin_order.txt`, and `doc/integration.rst` tells how to read the views.

## RTL freeze

The RTL was frozen at commit 2d5358a. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message; the late change is a patch in `eco/` that make applies to a copy.
Changes since the freeze: the refused quota writes (eda440c), the reset
release sampled once (e138fc0, then d811896, which registers the init
outputs from the core synchronizer's output), the gather's kept west merge
(99f67e9), and the quota check that counts what clients hold (44131cd), each
with its failing case or report in the commit message.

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
| `make bench` | builds the testbench and runs its twelve runs, those of the sign-off bench; RTL builds also check the credit block's sums (`tb/credit_probe.svh`) |
| `make bench-16`, `make bench-reset` | the three quota runs at 16 clients, and the reset release with the core synchronizer's first stage held (RTL only) |
| `make model` | runs the Murphi models of the queue pipeline and the register bridge |
| `make cases` | regenerates the directed cases in `tests/cases/` from the reference model |
| `make layout` | takes the netlist through floorplan, scan, placement, clock tree, routing, routed repair and shift-mode hold repair to GDS and hand-off views in `build/flow/` |
| `make views`, `make check-views` | builds the hand-off views of a level (`LEVEL`, `LEVEL_OUT`) and holds them to each other; `check-views-case` shows the check refusing bad views |
| `make signoff` | rebuilds every stage of both levels from a clean build folder: the base to GDS; then `signoff run signoff/suriname_tm.toml` with every check, the project's own checks and the views check, while the ECO level is built on the base's final database; then the ECO level's sign-off with its own checks beside it |
| `make eco-bench` | applies the late change's patches in `eco/` to copies and runs the testbench on them |
| `make eco-layout` | builds the ECO level on the base's final database into `build/flow_eco/`: patched synthesis, patch, placement of the new cells (zones from minimum cuts, `scripts/eco_zones.py`), clocks and chains, repair of the new cells and route of the changed nets, shift-mode hold, repair, GDS |
| `make check-eco-route`, `make check-eco-flow` | hold the ECO level's route and final figures to `signoff/pending`; `make check-eco-place` holds its macros and pins to the base's |
| `make eco-equiv`, `make eco-equiv-routed` | the equivalence check of the ECO level's final or routed netlist against the patched RTL, `scan_en` held at 0 (`EQUIV_RESET` names a reset to start from) |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make check-targets` | the project's own checks; each has a `-case` target that shows it refusing a bad input |
| `bash .ci/run` | what CI runs |

A whole sign-off of the base took 49 minutes at `-j 8` in r30, 2,896 s of
it in the constraint audit, and the base layout about five minutes to GDS at
8 threads; r30's `make signoff` of both levels took 1 hour 48 minutes. A sign-off run alone holds 12 to 15 GB of memory, with about 3 GB
for each audit session: two sign-off runs side by side outgrew the machine's
48 GB in r23, so `make signoff` runs them one after the other.
`build/` is a working folder and is never committed. Open items stand in
`signoff/pending`.
