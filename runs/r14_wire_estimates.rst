r14c: placement estimates against the routed wires of r13
========================================================

Setup on r13 fell from +22.3 ps after placement and +11.0 ps after the clock
tree to -331.3 ps on the first global route and -77.7 ps after repair there.
Placement-stage repair times wires with the kit's single signal value,
0.0323 ohm and 0.173 fF per um (the platform's ``setRC.tcl``). The routed
DEF of r13 gives the layers that the wires really take, and their resistance
and capacitance by the same per-layer values:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Wire (um)
     - M2 / M3 / M4 / M5 / M6 / M7 (%)
     - Mean R (ohm/um)
     - Mean C (fF/um)
   * - all signal nets
     - 88,627
     - 1,144,228
     - 8.4 / 16.0 / 14.0 / 16.2 / 31.1 / 14.3
     - 0.0211
     - 0.170
   * - 50 um and longer
     - 6,549
     - 658,802
     - 1.9 / 5.8 / 9.1 / 16.7 / 44.7 / 21.8
     - 0.0161
     - 0.169
   * - 100 um and longer
     - 1,889
     - 333,108
     - 0.7 / 3.3 / 7.0 / 15.3 / 49.6 / 24.1
     - 0.0148
     - 0.169

The long nets do run on M5 to M7, and per micron their wires are about half
as resistive as the placement estimate and as capacitive. Setting the
estimate from these layers would make placement more optimistic still, so it
was not done. The loss lies in length: the global routes of the long nets are
much longer than their Steiner estimates, since they climb over the macros
and go round the crowded channel mouths. On the first global route of r13 the
worst end (``u_bank3.word_q[316]`` to ``u_egress.s6_word[316]``) had an INVx1
repair buffer driving 39 fF, about 230 um of wire, at 500 ps of slew.

The named paths through the stages of r13 (setup slack at SS, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Successor loop
     - Successor flag read
     - Stage-3 descriptor read
     - Worst
   * - placed
     - +47.7
     - +22.3
     - +124.7
     - +22.3
   * - clock tree
     - +40.1
     - +11.0
     - +75.7
     - +11.0
   * - global route, before repair
     - -36.5
     - -25.3
     - -88.6
     - -331.3
   * - global route, after repair
     - -48.7
     - -6.1
     - +11.9
     - -77.7
   * - routed, extracted
     - -24.9
     - +9.9
     - +49.0
     - -36.3
   * - routed repair (r14b)
     - +4.0
     - +9.9
     - +49.3
     - +0.7

The placed figures foretell the routed ones only in their order, not in
size. Repair at global route (timed on the global routes themselves) and on
the extracted wires closes the gap; the routed repair of the ECO stage is what
meets timing.
