# Suriname-TM

Suriname-TM is the FlexE client traffic manager of one 400G FlexE group in a
router's egress. It stores 64-byte cells from the egress traffic manager in
per-client linked lists in four SRAM banks, returns credits for them, and
answers every slot request of the FlexE shim, exactly 7 cycles later, with the
head cell of the client that the calendar assigns to the slot. It is one flat
block, `suriname_tm`, in ASAP7 at 1.2 GHz, with 80 clients, 40 SRAM macros
and about 65,000 synthesized standard cells.

![Routed layout of suriname_tm, run r13](runs/r13_routed.png)

The specification, interface description, integration notes and review table
are in `doc/`. Run records are in `runs/`.

## Targets and results

Figures come from run r13, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from a clean checkout of c4436ab (`runs/r13_signoff.rst`), unless the row
names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, hold at every corner. Every figure that rests on
the fakeram macros' timing is an estimate, because they have only a typical
view.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput in and out | 1 cell per cycle each way | 1.000 and 1.000 | sign-off bench, workload run, r13 |
| Slot request to response | fixed, at most 7 cycles | 7 cycles, spread 0, in every run | sign-off bench, all nine runs, r13 |
| Synthesized size | about 82,000 cells, `NUM_CLIENTS` 16 to 80 | 64,713 cells, 15,367 flops at 80 clients | `make synth`, r13 |
| SLVT share | at most 35% of cells | 7.9% synthesized; 23.0% (19,632 of 85,504 cells) routed | `make check-targets`, r13 |
| Starting utilization | 63% | 62.99% (core 336.312 x 170.640 um, die 343.440 x 171.720 um) | `make check-targets`, r13 |
| Placed setup slack | -42 ps or better | +22.3 ps | flow of r13 |
| Core clock 1.2 GHz, setup | slack not negative | -12.7 ps on 8 of 33,854 ends (successor loop into the data macros), open; +110.2 ps at TT | sign-off, r13 |
| Hold, both modes | slack not negative | +12.7 ps at FF in func, +2.1 ps at FF in shift | sign-off, r13 |
| Slew | at most 320 ps | 74 pins over at SS, worst 576 ps, open | sign-off, r13 |
| Port budgets | 375, 415, 335, 335 ps, AHB 1.0 ns, scan 2.0 ns in shift | met by the slack check; the constraint audit of the routed design stops on its time-out (tool row), and passes on the placed design | sign-off, r13; `signoff --early` in CI |
| Port register skew | reported | clk 32.1 ps over 1,077 port register pins, hclk 0.6 ps over 59 | `make check-targets`, r13 |
| Macro clock lead | balanced, or leading by at most 70 ps at SS | -15.1 to +20.1 ps against the register mean | `make check-targets`, r13 |
| Static IR drop | 3% per rail | VDD 2.09%, VSS 2.65%, at the macros' Liberty power (3.37 mW each) | sign-off, r13 |
| Power | reported | 164.0 mW at TT on the workload, 134.7 mW of it in the macros | sign-off, r13 |
| Equivalence | routed netlist equal to the RTL | sign-off proved 15,367 of 15,367 registers and 574 outputs equal to the synthesized netlist; `make equiv` proves the routed netlist of r13 equal to the RTL with `scan_en` held at 0 (EQUIVALENT) | sign-off, r13; `make equiv` on r13, and in CI |
| Line and branch coverage | 90% | 99.46% of lines, 98.87% of branches | sign-off, r13 |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 17 of 20 | sign-off, r13 |
| Router violations | none | 0, and 0 opens and shorts in sign-off's own trace | sign-off, r13 |
| DRC and LVS | no marker beyond a stock block's | both pass | sign-off, r13 |


## What is closed and what is open

The design is not signed off. The whole sign-off of r13, run by `make
signoff` from a clean checkout, ends SIGNOFF OPEN: 22 checks pass and six
stand open on the rows of `signoff/pending`.

Closed:

- The specification, the interface description with the outcome of every
  collision, the integration notes and the review table (rows R1 to R8 of the
  first review and S1 to S4 of the second) are in `doc/`.
- The queue pipeline and the register bridge are model-checked (`make
  model`): the queue model explores 14.2 million states in about 200 s and
  the bridge model 1.85 million in about 20 s, with no error. The queue
  model's drain check runs at a smaller size, which the specification states.
  Every counterexample that the models found is a bench case.
- The RTL passes all nine bench runs, which are written from the
  specification, with the figures of the locked goals met, and the coverage
  and mutant bars. It is frozen (below).
- `make signoff` takes the netlist through floorplan, scan, placement, clock
  tree, routing, the ECO stage, GDS and hand-off views, and sign-off passes
  lock, design, bench, coverage, mutants, size, structure, crossings,
  equivalence, rtl, gate-level simulation, placement, macros, grid, routing,
  parasitics, power, IR drop, DRC, LVS, corners and goals on it.
- The project's own checks pass on the r13 layout, each with a bad input that
  it refuses: scan shift through all 16 chains, the four-state reset check,
  and the target checks.

Open, each listed in `signoff/pending` with its figure:

- Setup at SS misses by 12.7 ps on the successor loop, from the link macros'
  read data to the data macros' address inputs. The two macros hang on
  branches of the clock tree that part at the root, so the derate falls on
  their whole insertion delay.
- Slew is over 320 ps on 74 pins at SS: long nets behind repair buffers and
  flop outputs on the gather, and leaves of the scan enable tree. The flow
  repairs slew on global routes only, and a tighter margin there overflowed
  the global route.
- sdc, constrained, exceptions and clocks: sign-off's audit of the
  constraints on the routed design walks the paths of every port with
  parasitics and stops on its 60-minute time-out. This is a limit of the
  command at this size (a `tool:` row); its early run on the placed design,
  which CI runs, passes the same audit.
- Mutant survivors with no test that can reach them from the ports: the
  correction of data bit 60 of lane 7 (injection reaches bits 0 and 1 only),
  the reset of one client's tail register (its reset value is never read),
  and the no-buffer drop, which the credit cap makes unreachable. Select-flag
  writes of single cells survive in some draws.
- The queue model's drain check runs at quota 2 for client 0, not at the full
  model size, where its liveness pass does not finish.

The sign-off command is the project's sign-off and stands outside the
repository; nothing here copies or wraps its checks. Commands, options and
messages of the implementation tools are kept in `tools/` (see
`tools/README.rst`).


## RTL freeze

The RTL is frozen at commit 2d5358a, the last change to `rtl/`. The layout
runs since then, r10 to r12, called for no RTL change: the gather's setup
miss was taken up by the layout and its ECO stage. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message, and coverage runs in CI with the other function checks.

The outline was frozen with it, for the specification's limits:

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
| `make signoff` | rebuilds every stage from a clean build folder and runs `signoff run signoff/suriname_tm.toml` with every check, then the project's own checks |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make check-targets` | the project's own checks; each has a `-case` target that shows it refusing a bad input |
| `bash .ci/run` | what CI runs |

`build/` is a working folder and is never committed. Open items stand in
`signoff/pending`.
