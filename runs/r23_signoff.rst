r23 to r25: both levels from a clean checkout, and two more ECO attempts
=========================================================================

r23: make signoff of both levels from a clean checkout
------------------------------------------------------

``git clone`` of 3b6b8e7 into a new folder, then ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from 01:24 on 2026-12-23. At 3b6b8e7 the recipe ran
the base level's sign-off and the ECO level (its layout, then its sign-off
with its own checks beside it) side by side.

Base level, flow (01:24 to 02:16): every stage gave the figures of r19 and
r20: setup -38.8 ps and hold +12.8 ps after detailed routing with 0 router
violations, +0.4 ps and +6.4 ps after the ECO stage's routed repair, 0 cell
pins over 320 ps after the slew stage. Its ``final.def`` and ``final.v`` are
byte for byte those of r20 (same MD5), so the layout picture of r19
(``runs/r19_buses.png``) is r23's too.

Base level, sign-off: the sign-off command had passed 22 checks (placement,
size, design, structure, bench, grid, coverage, crossings, equiv, lvs,
macros, electrical, parasitics, slack, corners, power, rtl, gatesim, ir,
routing, drc, mutants; frozen, rebuilt and antenna not applicable) when the
kernel ended it for lack of memory at about 03:42, while the constraint audit
(sdc, constrained, exceptions, clocks) was still running. The ECO level's
sign-off had started beside it; the two runs with their audits outgrew the
machine's 48 GB (each sign-off process held 12.5 to 15.4 GB). The same had
ended ``signoff run signoff/suriname_tm.toml --release`` on r20's base at
about 02:25 in this session, which ran beside r23 from 01:25. Lock was not applicable in this run, since the
clone had no sibling folder with the locked limits.

Base level, own checks (the same ``make signoff``): scan shift through all
16 chains (15,359 flops, 0 wrong bits) with both bad netlists refused;
RESET-X PASS with its bad netlist refused; the target checks passed except
the IR note, which reads the sign-off report that the ended run did not
write (``make check-targets`` run again in the clone on the release run's
report: all passed, IR 2.10% on VDD and 2.64% on VSS); the views check passed on every view (LEF, GDS, Liberty at SS, TT
and FF, netlist, SPEF, SDC of both modes, pin order, read-backs).

Base level, release run: ``signoff run signoff/suriname_tm.toml --release -j
8`` on r23's build, alone on the machine from 03:53 to 06:13, with the
locked limits beside the clone. Excerpt of its output::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  lvs          7 of 7 items passed, 790 s
    PASS  electrical   13 of 13 items passed, 878 s
    PASS  slack        42 of 42 items passed, 886 s
    PASS  routing      6 of 6 items passed, 1913 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  mutants      2 of 2 items passed, 2610 s
    PASS  exceptions   3 of 3 items passed, 8383 s
    PASS  constrained  19 of 19 items passed, 8383 s
    PASS  clocks       16 of 16 items passed, 8383 s
    PASS  sdc          21 of 21 items passed, 8384 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS suriname_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r19's: setup +5.0 ps at SS and +118.3 ps at TT in func,
power 164.3 mW (134.7 mW in the macros), IR drop 2.64% (18.5 mV), 0 router
and DRC violations, 99.45% of lines and 98.87% of branches covered, mutants
100% and 90% in control logic.

ECO level, flow (02:16 to 03:34, the defaults at 3b6b8e7: whole cones
copied, new cells at the mean place of their neighbours, changed nets
routed alone):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - patch
     - 2,267 cells added, 472 swept, 4,334 nets to route
   * - place
     - 2,267 new cells placed, 87,120 base cells held, largest move 30.0 um
   * - route (4,471 changed nets, 1,237 from scratch)
     - 4,852 violations after the first call; 7,298 after a round on the
       nets of the violations, which the stage then kept; 7,260 after the
       tool's mend; setup -1,114.4 ps, hold -88.0 ps
   * - shift-mode hold repair
     - 506 cells new, resized or moved
   * - repair
     - route of the shift repair's nets: 6,991, then 5,146, 4,256, 4,060,
       3,994 after the mend; the tool's routed repair took back every round
       (0 cells)
   * - final, flow's extraction
     - setup -1,046.9 ps, hold -13.3 ps, 3,994 router violations

ECO level, sign-off (from 03:34, ended at 03:52 to leave the memory to the
base level's release run): placement, design, size, structure, grid,
crossings, macros, equiv, frozen (7 of 7: pins, pin order, outline,
placement and clock tree kept, with the 472 swept cells and 271 new clock
sinks allowed; ``signoff run ... --only frozen -v`` on it afterwards gave
2,773 cells added, 472 removed, 0 resized or moved, 15,017 nets rerouted), parasitics and corners passed; electrical open (1 of 13
items: 1,761 pins over 320 ps at SS, worst the scan enable pins of the new
pair parity registers at 1,098 ps, and 4 output pins over their Liberty
capacitance); slack open (setup -893.7 ps at SS and -282.4 ps at TT, worst
``u_bank3.link_q[24]`` to ``u_bank3.link_error``; hold -13.8 ps at FF in
both modes, 7 of 34,410 endpoints). Routing, DRC, LVS, IR, power, the
benches, mutants and the constraint audit had not ended.

ECO level, own checks beside it: same-place check PASS (die, 40 macros, 1,231
pins) and its moved-macro case refused; the equivalence check of the final
ECO netlist against the patched RTL with ``scan_en`` held at 0 ended
EQUIVALENT (at 03:37, about 3 minutes); scan shift PASS; RESET-X PASS. The
views of the ECO level stopped at the SS Liberty view: extraction refuses the
layout's 2,307 faults (RCX-0577).

Picture: ``runs/r23_eco_buses.png``.

Where the new nets cross the link macros
----------------------------------------

The four link macros stand in the top strip of the die (x 135.0 to 208.6 um,
y 129.2 to 171.2 um), and over them M6 is the only horizontal layer. Counted
on the base's ``final.def``, the base already uses 493, 478, 473 and 537 M6
tracks across the centres of the four macros (x 139.1, 167.5, 176.0 and
204.4 um) out of about 620, which leaves some 80 to 150. On the stitched ECO
database of the whole-cone patch (r20's base, the placement of r23), 469,
340, 332 and 180 nets that are new or changed, with a pin above y 126 um,
cross those centres where the base net did not. In a trial outside the flow, the
global router, asked to route those nets between the base's wires held as
special wiring, stopped
with "784 nets must cross the edge of the area from (142.5, 0.0) to (207.5,
171.7) um, but ... the router counts 374 tracks across it".

The cause was the placement of the new cells: each started at the mean place
of its neighbours, so chains of new cells (the pair parity registers, their
select tree and its decoders) came to lie half way between the descriptors
and the enqueue, over and beside the link macros.

r24: zones from minimum cuts, median places
-------------------------------------------

Commit 8be1e55. ``scripts/eco_zones.py`` gives each new cell a zone in x:
for thresholds 10 um apart and at every macro centre it finds the fewest nets
that must cross (a minimum cut, fixed pins on their sides), and a cell that
lies on one side in every minimum cut is held to that side. Within its zone
each cell goes to the median of its nets' spans, and a new register counts
the registers of the clock gate that the patch clocks it from. Run on the
stitched database of the whole-cone patch on r20's base (stages run one by
one at 4 threads, outside make):

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 placement (mean)
     - r24 placement (zones)
   * - half-perimeter of the new and changed nets
     - 129,138 um
     - 66,566 um
   * - new crossings of the link macros' centres
     - 469, 340, 332, 180
     - 108, 65, 61, 135
   * - first route of the changed nets
     - 4,852 violations (r23, 8 threads)
     - 2,418 (4 threads)
   * - after the route stage
     - 7,260, setup -1,114.4 ps, hold -88.0 ps
     - 1,802, setup -664.9 ps, hold +4.2 ps
   * - shift-mode hold repair
     - 506 cells
     - none needed (hold +4.2 ps)
   * - final
     - 3,994, setup -1,046.9 ps, hold -13.3 ps
     - 1,802, setup -666.0 ps, hold +4.2 ps

The route stage of r24 kept its last round on the nets of the violations,
which had raised them from 1,587 to 1,881 (commit ce4f449 now takes such a
round back, with hooks in ``tools/hooks/eco_level/``; tried on r24's routed
database: 2,421 after a trial round, 1,802 again after taking it back). The
tool's routed repair again took back each round, since the route still had
violations, so r24's worst path stayed unrepaired: ``u_bank0.link_q[22]``, a
base register of drive 1 placed near the south edge, loaded with 34 fF by
the parity check's new branch (554 ps of slew), to ``u_bank0.link_error``
through three full adders, -666.0 ps.

r25: repair of the new cells before their route
-----------------------------------------------

Commit 89cc618. The route stage first repairs slew, load and setup on wires
estimated from the placement, with every base cell and every net among base
cells alone held (dont_touch), so that only new cells are sized and only
nets that touch a new cell are buffered; the new cells are legalized with
the base locked. Same stitched database as r24, 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - repair before the route
     - 586 cells new or resized; setup -101.0 ps on the estimates
   * - route (5,223 changed nets, 1,241 from scratch)
     - 2,232 violations after the first call, then 1,583 and 1,057 after
       two rounds on the nets of the violations, 1,010 after the mend;
       setup -134.9 ps, hold -8.3 ps
   * - shift-mode hold repair
     - 347 cells new, resized or moved
   * - repair
     - route of those nets: 1,056; a round that left 1,101 was taken back
       (1,051); 983 after the mend; the tool's routed repair changed 4 cells
   * - final, flow's extraction
     - setup -137.6 ps, hold +11.9 ps, 826 router violations, 0 unrouted
       nets; successor loop -22.0 ps
   * - ``signoff run signoff/suriname_tm_eco.toml --only frozen,goals -v``
     - frozen 7 of 7 items passed; cells added 3,204 (at most 1,500), 472
       removed, 0 resized or moved, nets rerouted 13,190 (at most 5,000)

Of r25's 826 violations 720 are on M6, and 701 lie at x 200 to 225 um: over
the link macro of bank 3 and the data macros below it, where 135 new nets
still cross (the minimum cut there is 120 nets over the whole height, of
which only 3 are nets with fixed pins on both sides). r25's worst path is
the write parity of review row E8: ``u_enqueue.e2_client[1]`` to the link
macros' ``wd_in`` through the per-client parity select, -137.6 ps.

Picture: ``runs/r25_eco_buses.png``.

Not done
--------

* r24 and r25 ran the ECO stages by hand on r20's base, at 4 threads, not in
  ``make signoff`` from a clean checkout; the defaults that they tried are
  committed, but no clean run of them was made in this session. The ECO
  stages of r25's defaults were run again through make to the route
  (``make check-eco-route THREADS=8 ECO_ROUTE_SECONDS=600``, as CI runs them)
  on the same base: the same figures (1,010 violations, setup -134.9 ps,
  hold -8.3 ps after the route stage), the route held to the pending rows,
  and ``make eco-equiv-routed`` proved the routed netlist equal to the
  patched RTL with ``scan_en`` held at 0.
* The repair before the route raised the cells added from the patch's 2,267
  to 3,204 with the later repairs; r25 misses the plan's 1,500 by more than
  r23.
* The remaining crossings come from the change's logic: the pair parity
  registers sit with their clients' clock gates on both sides of the link
  macros, and their select feeds the enqueue. Review row E8 gives the fix (a
  pair parity read within the descriptors' own read, or a register stage of
  its own), a change of the patch's RTL that was not made.
