r19: the whole sign-off of suriname_tm passes
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
49beb72, started at 11:25. Nothing was mended by hand on the way: the flow
ran from the committed sources to GDS in 56 minutes (final database at
12:19), and the sign-off command ran on the result from 12:21 to 14:08. The
own checks and the views check followed; ``make signoff`` then went on to the
ECO level, which has its own record.

The run before it, r18 (a clean checkout of 3a12665, the same flow), reached
the same routed design and passed every sign-off check but the constraint
audit, which was still running when the machine was shut down; it left no
report, and r19 takes its place.

The verdict::

    SIGNOFF PASS suriname_tm: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The flow
--------

Stage figures from the flow's own extraction, the same as r14's to the
tenth of a picosecond (the flow is deterministic at 8 threads, and r14 to r19
share the netlist and the stages up to the ECO stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS (ps)
     - Hold at FF (ps)
     - Pins over 320 ps
     - Router violations
   * - routed, extracted
     - -38.8
     - +12.8
     -
     - 0
   * - ECO stage, routed repair
     - +0.4
     - +6.4
     - 23
     - 0
   * - slew stage, SLVT swaps (11 drivers)
     - +0.4
     - +6.4
     - 3
     -
   * - slew stage, repair round (24 nets routed again)
     - +0.4
     - +6.4
     - 0
     - 0

``build/flow/reports/final.route.rpt``::

    setup_slack_ps 0.4
    setup_tns_ps 0.0
    hold_slack_ps 6.4
    router_violations 0
    unrouted_nets 0

Sign-off
--------

Lines of ``build/signoff/suriname_tm/report.json``:

.. list-table::
   :header-rows: 1

   * - Check
     - r14
     - r19
   * - setup, func SS
     - +5.0 ps
     - +5.0 ps (0.004976 ns, ``u_free_map.free_count[17]`` to
       ``u_credits.pending_slack[9]``)
   * - setup, func TT and FF
     - +118.3 and +177.7 ps
     - +118.3 and +177.7 ps (``u_bank0.u_link.u_macro/rd_out[18]`` to
       ``u_bank0.u_lane3.u_macro/addr_in[6]``)
   * - hold
     - +5.5 ps at FF in both modes
     - +5.5 ps at FF in both modes (``u_ingress.wr_word[408]`` to
       ``u_bank1.u_lane6.u_macro/wd_in[24]``), +20.7 ps at TT, +34.2 ps at SS
   * - recovery at SS
     -
     - +181.0 ps (``rst_n`` to the core reset synchronizer)
   * - slew at most 320 ps
     - 9 pins over at SS (worst 356 ps)
     - 0 pins over at every corner in both modes; worst 294.2 ps at SS
       (``wire48318/Y``), 265.2 ps at TT, 263.6 ps at FF
   * - capacitance
     - pass
     - 0 pins over; worst 12.91 of 23.04 fF (``remap40831/Y``, FF)
   * - clock slew and port skew
     - open (audit)
     - clock slew 41.1 of 60 ps at TT; port register skew 16.4 of 41.65 ps
       on clk (1,077 registers) and 0.6 ps on hclk (59) at SS
   * - IR drop, VDD and VSS
     - 2.10% and 2.64%
     - 2.097% (14.7 mV at ``u_bank2.u_lane1.u_macro``) and 2.637% (18.5 mV
       at ``u_bank0.u_lane2.u_macro``), at most 3%
   * - power at TT on the workload
     - 164.3 mW
     - 164.3 mW, 100% of 341,073 pins annotated
   * - routing
     - pass
     - 0 of 92,163 signal nets open, 0 violations, 0 shorts, no net above M7
   * - DRC and LVS
     - pass
     - pass: 258 rules ran on 126 of 630 windows, 67,117 markers in 19 rules
       that stock blocks break too; LVS traced metal and vias to the pins
   * - equivalence
     - pass
     - pass, with ``scan_en`` at 0; 456 of 49,547 compare points of the RTL
       check rest on 20,000 random cycles
   * - mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors 102 and 105, the tail register's
       reset and the no-buffer drop)
   * - coverage
     - 99.46% of lines, 98.87% of branches
     - the same
   * - constraint audit (sdc, constrained, exceptions, clocks)
     - stopped at 60 minutes
     - pass at patience 4, 6,407 s
   * - outline goals
     - met
     - 343.44 x 171.72 um, 58,976 um2 in the report's rounding

The audit's lines::

    PASS  exceptions   3 of 3 items passed, 6406 s
    PASS  clocks       16 of 16 items passed, 6406 s
    PASS  constrained  19 of 19 items passed, 6406 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          21 of 21 items passed, 6407 s

The figures that ``--record`` wrote to ``runs/signoff.csv`` are this run's;
against r14's they add four figures of the audit (timed and excepted
endpoints, exceptions, the longest max delay) and move cell area by 0.2 um2,
power by 0.002 mW and wire length by 0.04%, the slew stage's share.

Notes of the sign-off that stand as written there: the fakeram timing is
typical only, so paths that touch the macros are estimates; power and IR
rest on the macros' Liberty power; the DRC deck ran on a sample of windows
(``--seed`` draws others); the equivalence and gate-level checks compare
with ``scan_en`` at 0 and leave the scan outputs out.

The project's own checks
------------------------

``make checks`` on the r19 layout, each refusing its bad input:

- scan shift through all 16 chains: 15,359 scan flops, 0 wrong bits
  (``SCAN PASS``); the netlist with a flop that takes D while shifting and
  the one with two links exchanged were refused.
- four-state reset check: ``RESET-X PASS``; the netlist with a held
  ``resp_valid`` refused.
- target checks: utilization 62.99%, SLVT 7.9% synthesized and 26.8% in the
  layout (23,514 of 87,592 cells), register tree 162.0 to 208.5 ps at SS
  (skew 46.5 ps), port registers 24.1 ps on clk and 0.6 ps on hclk, macro
  clock pins -19.4 to +15.4 ps against the register mean (at most 70 ps),
  pin sides and lane order, macro orientations, the IR note; the bad layout
  refused on all seven targets.

``make check-views check-views-case``: every view agrees with the DEF and
with the others, and the bad views were refused with each fault named. The
read-back from the written files alone (the flow's own extraction) gave
setup +0.3, +115.1 and +176.1 ps at SS, TT and FF in func and hold +6.3 ps
at FF in func and +6.4 ps in shift; median clock-to-output 449.2, 323.5 and
252.1 ps at SS, TT and FF, each model written in a session of its corner.

What was not run
----------------

``signoff run signoff/suriname_tm.toml --release`` was not run on r19: with
the audit at about 1 h 47 min it needs the whole sign-off again, and it was
not started in this session.

Picture: ``r19_buses.png`` (macro outlines over the cells, M6 in orange and
M7 in blue), byte for byte the picture that r18's routed design gave. The
routed picture of the same design is ``r14_routed.png``.
