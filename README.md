# Suriname-TM

Suriname-TM is the FlexE client traffic manager of one 400G FlexE group in a
router's egress. It stores 64-byte cells from the egress traffic manager in
per-client linked lists in four SRAM banks, returns credits for them, and
answers every slot request of the FlexE shim, exactly 7 cycles later, with the
head cell of the client that the calendar assigns to the slot. It is one flat
block, `suriname_tm`, in ASAP7 at 1.2 GHz, with 80 clients, 40 SRAM macros
and about 65,000 synthesized standard cells.

![Routed layout of suriname_tm, run r11](runs/r11_routed.png)

The specification, interface description, integration notes and review table
are in `doc/`. Run records are in `runs/`.

## Targets and results

Figures come from the runs named beside them. Timing is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty, hold at FF. Every
figure that rests on the fakeram macros' timing is an estimate, because they
have only a typical view.

| Target | Specification | Measured | Run (commit) |
| --- | --- | --- | --- |
| Throughput in and out | 1 cell per cycle each way | 1.000 and 1.000 over 3,999 cycles | bench `workload`, `signoff --only lock,design,bench` (9f37957) |
| Slot request to response | fixed, at most 7 cycles | 7 cycles, spread 0, in every run | bench, all nine runs (9f37957) |
| Synthesized size | about 82,000 cells, `NUM_CLIENTS` 16 to 80 | 64,713 cells, 15,367 flops at 80 clients | `make synth` (2d5358a) |
| SLVT share | at most 35% of cells | 7.9% synthesized; 27.5% (23,927 of 87,010 cells) routed | `make synth` (2d5358a); cells of the r11 routed design by flavour (983944c) |
| Starting utilization | 63% | 62.99% (core 336.312 x 170.640 um, die 343.440 x 171.720 um) | layout run r11, `runs/r11_eco.rst` |
| Placed setup slack | -42 ps or better | +18.8 ps (r10), +11.7 ps (r11) | `runs/r10_new_netlist.rst`, `runs/r11_eco.rst` |
| Core clock 1.2 GHz, routed | setup and hold slack not negative | setup -50.0 ps, TNS -0.60 ns; hold +4.4 ps at FF. The ECO round came out at -99.9 ps after its full reroute, so the flow keeps the routed design | layout run r11, `runs/r11_eco.rst` (983944c) |
| Port budgets | 375, 415, 335, 335 ps, AHB 1.0 ns, scan 2.0 ns in shift | constraints pass sdc, constrained and exceptions | `signoff --early` on the placed design (e76b09d) |
| Equivalence | routed netlist equal to the RTL | EQUIVALENT with `scan_en` held at 0, 2.5 minutes | `make equiv` on the r10 routed netlist (77642eb) |
| Line and branch coverage | 90% | 99.46% of lines, 98.87% of branches | `signoff --only coverage,mutants` (2d5358a) |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 17 of 20 | `signoff --only coverage,mutants` (2d5358a) |
| Macro clock lead | balanced, or leading by at most 70 ps at SS | -11.4 to +17.0 ps against the register mean | `make check-targets` on the r10 routed design |
| Static IR drop | 3% per rail | not measured: sign-off's power analysis could not fit its parasitics | full sign-off of the r11 layout |
| Router violations | none | 0 on the routed design | layout run r11 (983944c) |
| DRC and LVS | no marker beyond a stock block's | LVS passed; DRC not finished | full sign-off of the r11 layout |


## What is closed and what is open

The design is not signed off. No full `signoff run` has given SIGNOFF PASS,
and `make signoff` has not yet been run from a clean checkout.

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
  and mutant bars.
- The layout flow takes the full-size netlist through floorplan, scan,
  placement, clock tree, routing, an ECO round and GDS with hand-off views,
  and the floorplan, scan and flow checks pass. The routed netlist is proved
  equal to the RTL.
- The project's own checks ran on the r10 routed layout: scan shift through
  all 16 chains, the four-state reset check, and the target checks.

Open, each listed in `signoff/pending` with its figure where sign-off
judges it:

- Setup at SS misses by 50.0 ps on the routed design, on the gather from the
  bank read registers to the east strip and on to the ECC event registers,
  and by 21.9 and 2.2 ps on the two one-cycle paths out of the link macros.
  The ECO round repairs it on the old wires but routes every signal net
  again, which lengthened these wires to -75 to -100 ps, so the flow drops the
  round and keeps the routed design (`runs/r11_eco.rst`).
- A full `signoff run` on the routed layout of run r11 passed lock, design,
  bench, coverage, size, structure, crossings, equivalence, rtl, gate-level
  simulation, placement, macros, grid, routing, LVS and corners. It failed
  electrical (scan enable slew up to 774 ps against 320 ps, 47 unbuffered
  input ports), parasitics (33,790 nets with partial parasitics in its own
  extraction, cause not found yet) and slack (hold -15.3 ps at FF on the
  write data into the macros, -48.2 ps in shift), and IR and power could not
  run on those parasitics. Its DRC result is not recorded here. Each failure
  stands in `signoff/pending`.
- RTL freeze has not been declared, because the setup miss above may call
  for a register in the gather.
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
