r03: gather registers in the east strip
=======================================

Without the select flag region the placement met the clock tree stage on
estimated wires (WNS +9.3 ps). The gather registers were still in the east
strip, which pulled the gates that merge the banks towards it. Global
routing then carried the words of banks 0 to 2 and the write bus side by side
over bank 3, and failed: 1,090 nets had to leave the area from (233.1, 0) to
(246.2, 10.8) um over 880 tracks. The first global route read -574 ps.

Over the macros M6 is the only horizontal layer, with about 1,970 tracks over
the field. The write bus takes 576 of them everywhere, and the gather at
least 576 more once the banks are merged. The merge gates must therefore sit
near the banks they merge, which the placer does when the gather registers
are free.

Fix: the gather registers leave the east strip (the decoders and response
registers stay), and M6 keeps a global-routing reserve of 5% instead of 15%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - placed
     - -59.1
     - -12,674
   * - clock tree
     - +9.3
     - 0
   * - global route, first
     - -574.0
     - -438,749
   * - global route
     - overflow
     -
