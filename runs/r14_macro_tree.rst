r14a: the macros on a clock tree of their own
============================================

The successor loop of r13 missed setup at SS by 12.7 ps in sign-off. Its
breakdown, taken with sign-off's SS parasitics on the r13 layout
(``report_checks -format full_clock_expanded`` from the link macros to the
address pins), puts about a third of the miss in the clock:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - r13 (ps)
   * - launch clock at ``u_bank0.u_link.u_macro/clk`` (late)
     - 344.2
   * - link macro access, clock to ``rd_out[13]``
     - 239.8
   * - choice logic, bank decode, repeaters and wire to ``u_bank0.u_lane3.u_macro/addr_in[3]``
     - 479.3
   * - capture clock at ``u_bank0.u_lane3.u_macro/clk`` (early)
     - 285.2 after 833
   * - common path credit
     - 6.9
   * - uncertainty and the macro's setup
     - 25.0 and 50.0
   * - slack
     - -13.0

Both macros hung on the register tree, whose branches part at the root
buffer, so the 5% derate fell on about 300 ps of insertion each way and only
6.9 ps came back as common path credit. Between the clock tree and the
routed design the loop lost 65 ps on r13: 43 ps in the data path (444 to
487 ps after the macro) and 22 ps in the clock (launch minus capture minus
credit, 34 to 56 ps).

Change tried
------------

The 40 macro clock pins were taken off the register tree before the tree was
built and put on a net of their own, driven by one buffer from the output of
the register tree's root buffer; a second call of the tree builder built a
tree for the 40 pins alone. The run took the placed database of r13.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - macros on their own tree
   * - macro lead over the register mean at SS
     - -15.1 to +20.1 ps
     - +21.3 to +25.5 ps
   * - skew among the macros
     - (register tree)
     - 4.5 ps, 60 buffers in 6 levels
   * - loop after the tree: launch, capture, credit
     - 341.3, 292.8, 14.8 ps
     - 313.7, 275.3, 16.5 ps
   * - loop slack after the tree
     - +40.1 ps
     - +37.0 ps
   * - worst slack after the tree
     - +11.0 ps
     - +2.6 ps
   * - loop slack at global route, after repair
     - -48.7 ps
     - +8.1 ps
   * - worst slack, total at global route
     - -77.7 ps, -1.05 ns
     - -145.0 ps, -3.78 ns

The clock part of the loop fell from 34 to 22 ps, and the loop gained 57 ps
at global route. The design as a whole did not: the incremental global
route after repair left three gcell edges over capacity near
(231.4, 13.7) um, at the south end of a channel between two macro pairs, and
detailed routing ended with 41 violations after three calls, M6 shorts along
the edges of a link macro (x = 200 and 207 um) and of the data macros at that
channel. Extraction refused the layout. A second try planned every net again
with a whole global route after repair; that route read -149.5 ps and
-33.3 ns, since the repair had been sized on the earlier routes, and detailed
routing still held about 160 violations after 35 minutes, when it was
stopped.

Outcome
-------

The macros stay on the register tree. The loop was closed instead by the
routed repair of the ECO stage (r14b), which sized the loop's repeaters on
extracted wires. The flow now cuts open the knots that detailed routing
leaves (the nets of each violation are routed again on their guides), which
a later try of the macro tree can use. Not tried: a tree of one buffer for
each channel, built by hand, with fewer cells in the channels' mouths.
