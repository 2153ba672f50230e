r11: the whole sign-off on the routed design
============================================

The routed design of r11 (64,565 cells placed, setup -50.0 ps and hold +4.4 ps
by the flow's own extraction, no router violation) stood as the final
database, since the ECO round that rerouted the whole die came out at
-99.9 ps. Its GDS and hand-off views were written from it, and the whole
sign-off ran on it::

    signoff run signoff/suriname_tm.toml -j 8 --record --out build/signoff-layout/full

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, placement, size, bench, structure, grid, coverage,
       crossings, equiv, macros, lvs, corners, gatesim, rtl, routing, mutants
     - pass
     -
   * - electrical
     - fail
     - slew up to 774 ps on the top nets of the scan enable tree (limit
       320 ps); 47 ports without a buffer
   * - parasitics
     - fail
     - 33,790 of 90,992 nets without or with partial parasitics: the
       command's timer does not find instances of its own SPEF whose names
       hold brackets
   * - slack
     - fail
     - setup -25.7 ps at SS (15 ends, the gather); hold -15.3 ps at FF and
       -0.9 ps at TT (write data into the macros); hold in the shift mode
       -48.2 ps at SS (scan ports and chain links)
   * - power, ir
     - error
     - the run stops on the same SPEF names as the parasitics check
   * - drc
     - fail
     - 505 markers of V6 spacing (45 nm) in the via arrays of the macro
       stacks, where the cuts stood 34 nm apart

Routing passed with no marker, no open and no short, and LVS passed. The
router's own check and the sign-off agree on the routing; the sign-off's
extraction read the setup miss 24 ps smaller and the hold at the macros'
inputs 20 ps worse than the flow's own.

The flow's own drop estimate (make ir), which stands in for the sign-off's,
read 6.7% on VDD and 11.8% on VSS against 3%, worst in the east strip, with
the specification's 1.5 and 0.8 mW a macro and 205 mW in all at TT from a
default activity. The decoders there draw the most current, 25 um and more
from the nearest bump of each supply, through M8 lines of 0.2 um and M9 straps
of 1.6 um every 7.2 um.

Fixes for the next run: a buffer at every port, repair of the scan enable
tree, hold repaired in the shift mode after the clock tree, 15 ps of hold in
hand before routing, a cut pitch of 0.114 um in the macro stacks, and a first
ECO step that swaps only cells of the same footprint, so that no wire moves.
