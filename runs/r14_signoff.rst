r14: the whole sign-off after the closure changes
================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
4ea047c. It took the netlist of the frozen RTL through the flow with the
changes of r14a to r14c: the scan enable tree built to the slew limit (leaf
groups no wider or taller than 40 um under BUFx6f, 1,092 buffers for 15,687
loads) with slew repair in the shift-mode session after the clock tree, the
knots of detailed routing cut open and routed again, and the ECO stage's
routed repair on extracted wires, which aims at 256 ps of slew.

Two steps of the run were mended by hand on the way, and the flow now does
what was done:

- The stage rule of the shift-mode routed repair ran its first prerequisite,
  the func ECO script, a second time (fixed in d204c52). That repair itself,
  timed on the shift mode alone, took the func setup from +0.4 to -77.3 ps on
  the flow's extraction, so it was dropped from the flow (8133e0d) and not
  used.
- The final database that the ECO stage first wrote held the routed design
  (202,044 instances, setup -38.8 ps) although the routed repair was reported
  kept; the stage was run again on the routed database, and wrote the
  repaired one (203,125 instances, +0.4 ps). The stage now copies the routed
  files as its standing result and writes the final database to a new file
  (3241e06). The cause was not found.

The rest of ``make signoff`` (GDS, views, sign-off, own checks, views check)
was then run from the same checkout with the fixed rule. Before the sign-off
step, ``signoff/pending`` was taken from 16f9471, which changes the open items
alone.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ns)
     - Successor loop
     - Successor flag read
     - Stage-3 descriptor read
   * - placed
     - +20.0
     - 0
     - +49.4
     - +21.5
     - +66.7
   * - clock tree
     - +6.6
     - 0
     - +36.4
     - +6.6
     - +75.8
   * - global route, before repair
     - -446.5
     - -141.1
     - -83.5
     - -20.7
     - -150.3
   * - global route, after repair
     - -91.3
     - -23.6
     - -73.6
     - +14.3
     - +43.6
   * - routed, extracted
     - -38.8
     - -0.82
     - -4.5
     - +20.7
     - +39.1
   * - ECO stage, routed repair
     - +0.4
     - 0
     - +0.5
     - +20.7
     - +62.7

Detailed routing closed in its first call after 1,563 s, with no violation and
no antenna fault. The routed repair ran 48 rounds: setup from -38.8 to +0.4 ps
and hold at FF from +12.8 to +6.4 ps on the flow's extraction, and pins over
its 256 ps aim from 1,438 to 447; four pins stayed over the libraries' 320 ps
there (worst 6% over, ``load_slew38741/Y``). Macro clock lead over the
register mean: -9.8 to +4.3 ps at SS.

Sign-off
--------

The verdict::

    SIGNOFF OPEN suriname_tm (not signed off): 23 passed; open: clocks,
    electrical, sdc, constrained, exceptions; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r13
     - r14
   * - setup, func SS
     - -12.7 ps, 8 ends, on the successor loop
     - +5.0 ps (``u_free_map.free_count[17]`` to ``u_credits.pending_slack[9]``)
   * - setup, func TT and FF
     - +110.2 and +174.1 ps
     - +118.3 and +177.7 ps
   * - hold
     - +12.7 ps at FF in func, +2.1 ps at FF in shift
     - +5.5 ps at FF in both modes, +20.7 ps at TT, +34.2 ps at SS
   * - slew over 320 ps
     - 74 pins at SS (worst 576 ps), 17 at TT, 8 at FF
     - 9 pins at SS (worst 356 ps), none at TT or FF
   * - capacitance
     - pass
     - pass (worst 88.1 of 92.2 fF at ``rebuffer23284/Y``)
   * - IR drop, VDD and VSS
     - 2.09% and 2.65%
     - 2.10% and 2.64% (18.5 mV at ``u_bank0.u_lane2.u_macro``)
   * - power at TT on the workload
     - 164.0 mW
     - 164.3 mW, 134.7 mW of it in the macros
   * - routing, DRC, LVS
     - pass
     - pass: 0 violations, opens and shorts; DRC deck 258 rules with no marker
       beyond a stock block's
   * - mutants
     - 29 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - coverage
     - 99.46% of lines, 98.87% of branches
     - the same
   * - constraint audit (sdc, constrained, exceptions, clocks)
     - stopped at 60 minutes
     - stopped at 60 minutes; passed alone on r13 at patience 12 in 10,846 s

The nine slew pins at SS are three SE pins of ``u_bank2.word_q`` (356 ps) on
one leaf of the scan enable tree, and six long data nets behind repair
buffers (321 to 355 ps: ``load_slew48070/A``, ``wire47768/A``,
``load_slew38468/A``, ``load_slew38741/Y``, ``rebuffer23284/Y``,
``wire47989/A``). The func mode holds scan_en at 0, so the func repair does not
see the first three; the flow's own extraction put the data nets under 320 ps,
against up to 355 ps in sign-off's.

The audit rows: the checkout of r14 predates the setting of patience 4, so
the audit stopped at the default time-out of 60 minutes. Run alone on the
layout of r13 at patience 12 (``signoff run signoff/suriname_tm.toml
--only sdc,constrained,exceptions,clocks``), it passed every item:

::

    PASS  exceptions   3 of 3 items passed, 10843 s
    PASS  constrained  19 of 19 items passed, 10844 s
    PASS  clocks       16 of 16 items passed, 10844 s
    PASS  sdc          21 of 21 items passed, 10846 s

The project's own checks
------------------------

``make checks`` on the r14 layout, each check refusing its bad input:

- scan shift through all 16 chains: 15,359 scan flops, 0 wrong bits
  (``SCAN PASS``); the two bad netlists refused.
- four-state reset check: ``RESET-X PASS``; the netlist with a held
  ``resp_valid`` refused.
- target checks: utilization 62.99%, SLVT 7.9% synthesized and 26.8%
  routed (23,502 of 87,584 cells), macro clock pins -19.4 to +15.4 ps against
  the register mean, port register skew 24.1 ps on clk (1,077 pins) and
  0.6 ps on hclk (59 pins), pin sides and lane order, macro orientations, the
  IR note with both macro powers; the bad layout refused on all seven targets.

``make check-views check-views-case`` read the hand-off views back and held
them to the DEF and to each other: every view agrees, and the bad views were
refused with each fault named. The read-back from the written files alone
gave setup +0.3, +115.1 and +176.1 ps at SS, TT and FF in func and hold
+6.3 ps at FF in func and +6.4 ps in shift, the flow's own extraction (the
views' SPEF) rather than sign-off's.

``make signoff`` ended with status 0 at 03:02, 3 h 26 min after it began.

Pictures: ``r14_routed.png`` (the routed design) and ``r14_buses.png``
(macro outlines over the cells, M6 in orange and M7 in blue).
