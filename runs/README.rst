Layout runs
===========

Each run takes the synthesized netlist (NUM_CLIENTS 80) through the layout
flow at 8 threads: r01 to r09 the netlist of 59,598 cells, from the RTL
before the credit and clock gate changes, and r10 on the netlist of 64,713
cells that followed them. Timing is at SS with OCV and
uncertainty, hold at FF. WNS and TNS are those of the last stage reached,
on estimated wires before detailed routing and on extracted ones after it.
Overflow counts gcell edges over the real routing capacity. Cell area is that
of the standard cells after the last repair, without macros, taps and fill.

signoff.csv is generated: the sign-off command wrote it with ``--record``
during r30's ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, the rows of
``suriname_tm`` in the base's sign-off and those of ``suriname_tm_eco`` in the
ECO level's, and its record check holds later runs within 2% of these
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - global route
     - -105.9
     - -136.5
     - +3.1
     - 0
     -
     - 12,007
     - r01_baseline.rst
   * - r02
     - global route, failed
     - -123.5 (tree)
     - -194.9 (tree)
     -
     - yes
     -
     -
     - r02_fences.rst
   * - r03
     - global route, failed
     - -574.0 (first route)
     - -438.7
     -
     - yes
     -
     -
     - r03_gather_east.rst
   * - r04
     - global route
     - -136.5
     - -239.2
     - +6.6
     - 0
     -
     - 12,188
     - r04_lvt_tree.rst
   * - r05
     - detailed route trial
     - -159.9
     - -121.6
     - +5.0
     - 0
     - 498
     - 12,100
     - r05_select.rst
   * - r06
     - global route, failed
     - -102.1 (tree)
     - -93.4 (tree)
     -
     - yes
     -
     -
     - r06_calendar.rst
   * - r07
     - global route, failed
     - +1.5 (tree)
     - 0 (tree)
     -
     - yes
     -
     -
     - r07_mesh.rst
   * - r08
     - global route
     - -139.3
     - -74.5
     - +6.1
     - 0
     -
     - 12,093
     - r08_thin_stacks.rst
   * - r09
     - detailed route
     - -106.1 (global route)
     - -62.3
     - +8.6
     - 0
     - 3,430
     - 12,507
     - r09_routing.rst
   * - r10
     - detailed route
     - +21.3
     - 0
     - +3.3
     - 0
     - 24
     - 12,328
     - r10_new_netlist.rst
   * - r11
     - ECO
     - -50.0
     - -0.6
     - +4.4
     - 0
     - 0, and 67 after the first ECO round
     - 12,507
     - r11_eco.rst
   * - r11, second ECO round
     - ECO
     - -99.9
     - -1.3
     - +6.7
     - 0
     - 0
     -
     - r11_eco.rst
   * - r11, whole sign-off
     - sign-off
     - -25.7 (sign-off)
     - -0.1
     - -15.3 (FF)
     - 0
     - 505 (deck)
     - 12,507
     - r11_signoff.rst
   * - r12
     - ECO, flavour swaps
     - -9.9
     - -0.05
     - +7.0
     - 0
     - 0
     - 12,358
     - r12_fixes.rst
   * - r12, escaped names
     - sign-off groups
     - -1.6 (sign-off)
     - -0.002
     - +6.7 (FF)
     - 0
     - 0 (deck)
     - 12,358
     - r12_names.rst
   * - r13, make signoff
     - sign-off, clean checkout
     - -12.7 (sign-off)
     - -0.053
     - +2.1 (shift FF)
     - 0
     - 0 (deck)
     - 12,391
     - r13_signoff.rst
   * - r14a, macros on their own tree
     - detailed route, failed
     - -145.0 (global route)
     - -3.78
     -
     - 3 edges
     - 41
     -
     - r14_macro_tree.rst
   * - r14b, routed repair on r13
     - sign-off groups
     - +12.9 (sign-off)
     - 0
     - +2.2 (shift FF)
     - 0
     - 0
     -
     - r14_routed_repair.rst
   * - r14c, wire estimates of r13
     - analysis
     -
     -
     -
     -
     -
     -
     - r14_wire_estimates.rst
   * - r14, make signoff
     - sign-off, clean checkout
     - +5.0 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - 0 (deck)
     - 12,622
     - r14_signoff.rst
   * - r15 to r17, slew
     - sign-off groups (r15), stopped runs (r16, r17)
     - +5.0 (sign-off, r15)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     -
     - r15_slew.rst
   * - r19, make signoff
     - sign-off, clean checkout, SIGNOFF PASS
     - +5.0 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - 0 (deck)
     - 12,622
     - r19_signoff.rst
   * - r20, base rebuilt
     - final database and GDS; release sign-off not ended (see the record)
     - +0.4 (flow, after the ECO stage)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     -
     - r20_eco.rst
   * - r21, ECO level
     - ECO route, stopped as not converging
     -
     -
     -
     -
     - 16,884 at the stop
     -
     - r20_eco.rst
   * - r22, ECO level
     - ECO repair (final database with violations)
     - -1,456.5
     - -2,057.1
     - -20.0 (FF)
     -
     - 2,135
     -
     - r20_eco.rst
   * - r23, make signoff, base
     - final database, GDS, views; sign-off ended for memory, then its
       release run (see the record)
     - +0.4 (flow, after the ECO stage)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     -
     - r23_signoff.rst
   * - r23, make signoff, ECO level
     - ECO repair; sign-off ended after 12 checks
     - -1,046.9 (flow); -893.7 (sign-off)
     -
     - -13.3 (flow); -13.8 (sign-off)
     -
     - 3,994
     -
     - r23_signoff.rst
   * - r24, ECO level
     - ECO repair (zones placement)
     - -666.0
     -
     - +4.2 (FF)
     -
     - 1,802
     -
     - r23_signoff.rst
   * - r25, ECO level
     - ECO repair (zones, repair before route)
     - -137.6
     -
     - +11.9 (FF)
     -
     - 826
     -
     - r23_signoff.rst
   * - r26, make signoff, base
     - final database and GDS; stopped (the sign-off command refused
       ``--release`` with ``--record``)
     -
     -
     -
     - 0
     - 0
     -
     - r26_signoff.rst
   * - r27, ECO level (review row E8)
     - ECO repair; whole sign-off
     - -156.6 (flow); -126.1 (sign-off)
     - -36.1 (sign-off)
     - +5.7 (flow); +1.8 (sign-off, FF)
     -
     - 1,002 (flow); 1,130 (sign-off)
     -
     - r26_signoff.rst
   * - r28, ECO level (E8, nets taken over)
     - ECO repair; equivalence not decided
     - -127.7
     -
     - +4.3 (FF)
     -
     - 386
     -
     - r26_signoff.rst
   * - r29a, r29b, base
     - global route, failed (the gather's bank grouping)
     -
     -
     -
     - 368 and 595 edges short
     -
     -
     - r29_signoff.rst
   * - r29, base (refused quota writes, one reset release)
     - final database and GDS; whole sign-off, SIGNOFF PASS
     - +14.1 (flow); +25.3 (sign-off)
     - 0
     - +9.5 (flow); +6.1 (sign-off, FF)
     - 0
     - 0
     - 12,388
     - r29_signoff.rst
   * - r29, ECO level
     - ECO repair; sign-off ended before its audit
     - -146.0 (flow); -125.5 (sign-off)
     - -17.1 (sign-off)
     - +8.0 (flow)
     -
     - 183 (flow); 206 (sign-off)
     -
     - r29_signoff.rst
   * - r30a, base (quota check on holdings)
     - final database; slack of sign-off only
     - +1.2 (flow); +8.5 (sign-off)
     - 0
     - +5.4 (flow); -4.4 (sign-off, shift, FF)
     - 0
     - 0
     -
     - r30_signoff.rst
   * - r30, base
     - final database and GDS; whole sign-off, SIGNOFF PASS
     - +1.2 (flow); +8.5 (sign-off)
     - 0
     - +5.4 (flow); +3.6 (sign-off, FF)
     - 0
     - 0
     - 12,591
     - r30_signoff.rst
   * - r30, ECO level
     - ECO repair and views; whole sign-off
     - -99.6 (flow); -76.8 (sign-off)
     - -9.9 (sign-off)
     - +5.4 (flow); +3.7 (sign-off, FF)
     -
     - 0
     - 12,858
     - r30_signoff.rst
