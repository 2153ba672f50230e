r09: first detailed route of the flow
=====================================

The hooks of r08 went into the whole flow. The global route ended at
-106.1 ps and -62.3 ns with hold at +8.6 ps and no overflow; the placement
had been -45.9 ps and the clock tree stage -2.1 ps on estimated wires.

Detailed routing stopped after eight rounds with 3,430 violations, and the
extraction refused the layout for 86 shorts between nets.

.. list-table::
   :header-rows: 1

   * - Violations
     - Count
     - Cause
   * - M8 spacing and steps
     - 3,284
     - the M8 lines ended 0.025 um from the landing patches that the grid
       adds to a stack of the other supply, which the lines did not keep
       clear of, and merged with landings of their own supply that stood
       out of them
   * - M4 at the foot of the upper macros
     - 56
     - a wire into a pin 0.048 um above the foot of a macro ran 0.048 um from
       the obstruction of the macro below, where wide metal needs 0.072 um
   * - M6, M5 and cuts between signals
     - 90
     - at x 200 to 210 um, under the bank 3 link macro, where M6 is the only
       horizontal layer from the south edge to the north edge

Fix: the lines keep 0.05 um clear of every landing that does not lie wholly
within them, and stacked macros stand one M4 pitch (0.048 um) apart. The
router's check on the new floorplan alone finds nothing. The M6 band under
the link macros stays the tightest part of the die.
