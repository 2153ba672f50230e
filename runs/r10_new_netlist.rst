r10: the netlist after the credit and clock gate changes
========================================================

The RTL changes to the credit counters and the descriptors' clock gates gave a
netlist of 64,713 cells (9,465 um2 against 9,067). The floorplan kept the die
of 342.9 x 171.45 um at 63.0% starting utilization with narrower margins. The
same flow as r09 met timing at every stage before routing.

The reports of the detailed-route stage first read +92.5 ps of setup and
-34.9 ps of hold. They were timed on the placement's estimate: the
place-and-route tool's extraction does not reach the timer by itself, which
the clock tree repair on the routed wires showed with +21.3 ps. Since then the
extraction reaches the timer through a SPEF file in every stage, and the
final figures come from a session of their own on the written database.

The router left 24 violations, all M4 spacing between stacked macros, which
stood 0.048 um apart where wide metal needs 0.072 um. Stacked macros now stand
0.096 um apart (r11).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placed
     - +18.8
     - 0
     -
   * - clock tree
     - +13.1
     - 0
     - +8.0
   * - global route
     - -8.9
     - -9.3
     - +7.9
   * - detailed route, extracted
     - +21.3
     - 0
     - +3.3
