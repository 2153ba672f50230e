r05: bank select in the middle of the field, and a routing trial
================================================================

The bank select register went to the channel nearest the middle of the
field, and repair on the placement buffered every wire longer than 80 um,
about two macro columns. The global route gave -159.9 ps and -121.6 ns, half
the total of r04.

A detailed routing trial on this database, made to try the later stages,
ended at 498 violations after five rounds:

.. list-table::
   :header-rows: 1

   * - Violations
     - Count
     - Cause
   * - V8 cut spacing and shorts, M8 steps
     - 322
     - the macro grid's M8 straps and their vias reached into channel 2 where
       an M9 strap met the macros' halo
   * - M4 spacing and corners between macros
     - 56
     - macro columns back to back stood 0.03 um apart, below the 0.072 um that
       wide M4 needs
   * - M4 shorts and spacing at macro pins, M6 shorts
     - 120
     - signal wires that the router did not finish

The pin access report of the grid also listed 25,000 stacks from the macros'
M4 stripes to M9 that the macro grid's own M8 straps blocked.

Fix: back-to-back macros stand 0.096 um apart, and the power grid was
redrawn (r07).
