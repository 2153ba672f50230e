r20 to r22: base rebuilt, its release sign-off, and two more ECO attempts
==========================================================================

r20 is the base level rebuilt from the committed sources (``make gds
THREADS=8`` on 2026-12-22, the flow unchanged since r19's 49beb72). It
reached the same figures as r14 and r19 at every stage: setup -38.8 ps and
hold +12.8 ps after detailed routing with 0 router violations, +0.4 ps and
+6.4 ps after the ECO stage's routed repair. The rebuild of the base was run
twice in this session (the first one's ECO stage was stopped when a make rule
saw new hook files as inputs of every base stage; those hooks now lie in a
folder of their own), with the same figures both times.

``signoff run signoff/suriname_tm.toml --release -j 8`` on r20, started at
22:13, passed every check that it had finished by 00:00: lock, size,
placement, design, structure, grid, crossings, bench, coverage, macros,
equiv, lvs, parasitics, electrical, slack, corners, power, rtl, routing,
gatesim, ir, drc and mutants, with frozen, rebuilt and antenna not
applicable. The constraint audit (sdc, constrained, exceptions, clocks) was
still running then and the run was ended with the session, so it has no
verdict. An earlier start of the same run at 20:19 had stopped after lvs,
ended by mistake with the process group of an ECO run.

The ECO level ran twice more on r20's final database, each time with a change
at the cause that r19's ECO run had shown (2,267 cells copied, a route of
every signal net, setup -277.8 ps and 4,588 router violations after repair).

r21: nets of the layout taken over, changed nets routed alone
-------------------------------------------------------------

Commits 016ff84 and 1efc3a3. ``scripts/eco_patch.py`` stops a copied cone at
a net of the layout whose response to both sets of random patterns equals the
patched net's; the route of the changed nets no longer falls back to a route
of every signal net; the repair is the tool's routed repair with the base's
cells locked.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (whole cones copied)
     - r21
   * - cells added by the patch
     - 2,267
     - 808 (158 nets of the layout taken over)
   * - nets to route after the patch
     - 4,471
     - 1,366
   * - first detailed route of the changed nets
     - 9,230 violations left
     - 14,067 after its first pass, 4,854 at its tenth, 16,884 at its
       fourteenth; stopped after 13 minutes as not converging

The equivalence check of r21's stitched netlist (placed, clocked and chained,
before routing) against the patched RTL, with ``scan_en`` held at 0, ended
``NOT-EQUIVALENT``: "the designs differ at u_bank1.u_link.u_macro.wd_in[31]
in frame 1984". The cause: the patch compared the netlists with ``scan_mode``
held at 0 as well, so for the reset of the new pair parity registers it took
over the output of the reset synchronizer's second flop, which equals the
synchronized reset only while ``scan_mode`` is 0; the check leaves
``scan_mode`` free. A third set of sparse patterns (densities down to 1 in
4,096) agreed with all 158 nets taken over, so nothing else was found wrong.

The same stitched database, routed instead by the tool's own step for small
edits (it places and routes the changed nets with congestion allowed), left
4,084 router violations, an overflow of 4,743 on the global routes and setup
-1,011 ps after 24 minutes at 4 threads, with the violations in x 125 to 225
um, y 75 to 175 um, 3,058 of 4,084 on M6. That try is not part of the flow.

r22: patch compared with scan_mode free
---------------------------------------

Commit 9a09b8a. The patch holds ``scan_en`` alone, as the equivalence check
does, and leaves the scan outputs out (the layout gates them with
``scan_mode``). ``make build/flow_eco/final.odb THREADS=8`` on r20's base:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - patch
     - 1,096 cells added, 255 swept, 183 nets of the layout taken over,
       2,147 nets to route
   * - place
     - 1,096 new cells placed with 87,337 base cells held, largest move
       34.9 um
   * - route of the changed nets (2,384 nets, 803 from scratch)
     - 7,642 violations after the first call (15 minutes); 1,891 after a
       new route of the nets of those violations; 3,504 after a second
       such round, which the stage keeps; 3,411 after the tool's mend in
       place
   * - route, timing on the flow's extraction
     - setup -1,448.4 ps at SS, hold -16.6 ps at FF, 0 unrouted nets
   * - shift-mode hold repair
     - 497 cells new or resized
   * - repair, before
     - setup -1,447.6 ps, hold -105.3 ps

Of the 3,411 violations after the route, 2,623 are on M6 and 1,511 are
shorts; they lie over and between the four link macros along the north
edge, x 125 to 250 um and y 125 to 175 um, and at the south edge at x 200 to
250 um. The router's own
diagnosis during the repair: "the count falls too slowly to reach 0 ...
fewer wires over blocks (most over u_bank0.u_link.u_macro)". Over the
macros M6 is the only horizontal routing layer, the base already fills it
there, and the outline and macro places are frozen for the ECO level.

The repair stage routed the shift repair's nets first (942 nets; 2,769
violations, then 1,790, 1,700 and 2,205 after rounds on the nets of the
violations, 2,135 after the mend in place). The tool's routed repair then
took back every round, since each left router violations: 0 cells new or
resized, 0 moved. Final figures on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r22
   * - setup at SS
     - -277.8 ps
     - -1,456.5 ps (TNS -2,057.1 ns)
   * - hold at FF
     - -9.6 ps
     - -20.0 ps
   * - successor loop at SS
     - -77.3 ps
     - -18.5 ps
   * - router violations
     - 4,588
     - 2,135
   * - cells added (sign-off's frozen check)
     - 2,267 by the patch
     - 1,593 (1,096 patch, 497 shift hold repair)
   * - nets rerouted (sign-off's frozen check)
     - every signal net (91,550 wires)
     - 12,817

The worst path of r22 is the parity check of bank 0: ``u_bank0.link_q[19]``
to ``u_bank0.link_error`` through three FAx1 full adders used as XOR3 by
synthesis, 443, 557 and 723 ps on loads of 13.6, 9.6 and 18.1 fF, which no
repair round kept. Next come the pair parity selects into the pair parity
registers (-1,009.9 ps into ``u_descriptors.g_client[31].parity_a_q``,
review row E8).

``signoff run signoff/suriname_tm_eco.toml --only frozen`` on r22: PASS,
7 of 7 items (pins, pin order, outline, placement and clock tree kept; the
exceptions allow the 255 swept cells and the 271 new clock sinks), with the
figures above. The rest of the ECO level's sign-off was not run on r22.

Equivalence with the patched RTL, ``scan_en`` held at 0: r22's stitched
netlist (before routing), compared from any power-up, ended ``INCONCLUSIVE
(exit 2): no-proof no relation between the registers was found``, with the
check's advice to name the reset; r22's routed netlist (``make
eco-equiv-routed EQUIV_RESET="rst_n=0 hresetn=0"``, four ticks of reset)
ended ``INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
used up its share at 2670 s; no-proof``. Neither found a difference. That is not a pass, and CI does
not run the check on the ECO level for that reason.

Layout picture of r22's ECO level, macro outlines over the cells with M6 in
orange and M7 in blue (``flow/picture_buses.py``):

.. image:: r22_eco_buses.png

The project's own checks on r22's ECO level: ``make check-eco-place`` passed
("SAME PLACE PASS: die, 40 macros and 1231 pins at the same places") and its
case refused the layout with ``u_bank2.u_lane4.u_macro`` moved; the scan
shift check on r22's final netlist passed (15,630 scan flops on 16 chains, 0
wrong bits) and the four-state reset check passed (``RESET-X PASS``), run as
``make check-scan check-reset-x CHECK_DEF=build/flow_eco/final.def
CHECK_NETLIST=build/flow_eco/final.v CHECK_DIR=build/flow_eco/checks``.

``make views check-views LEVEL=suriname_tm_eco LEVEL_OUT=build/flow_eco`` on
r22 stopped at the first Liberty view: ``[ERROR RCX-0577] 1299 faults of the
layout; no parasitics are kept``. The ECO level's hand-off views were not
built.

Sign-off's own equivalence check of the ECO level (``signoff run
signoff/suriname_tm_eco.toml --only equiv``), which compares the final
netlist with the patched synthesis register by register:

* r22's final netlist: OPEN, 5 of 6 items; "2 of 15638 registers' next
  states differ from the synthesised netlist: u_enqueue.e2_parity_a,
  u_enqueue.e2_parity_b". The patch's random patterns (including a third,
  sparse set run afterwards on the final netlist) had shown no difference at
  those registers' inputs, so the difference lies on input values that the
  patterns do not reach. The take-over of layout nets is therefore not the
  flow's default any more (``ECO_PATCH_FLAGS ?= --copy`` in
  ``flow/eco_level.mk``).
* The whole-cone copy on r20's base, placed, clocked and chained
  (``ECO_OUT=build/flow_eco_copy``, 2,267 cells added, 472 swept, 4,334 nets
  to route; its DEF written from the stitched database, not routed): every
  item of the check passed, and the check failed only on the pending row
  that then listed equivalence as open ("nothing fails under the pending row
  suriname_tm_eco:equiv: remove the row"), which was removed.
