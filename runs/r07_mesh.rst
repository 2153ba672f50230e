r07: M8 and M9 mesh, first form
===============================

The power grid of r01 to r06 had M9 straps over the whole core but M8 only
over the macros, because a horizontal M8 strap over the rows covers rails of
the other supply and cuts their stacks. An estimate of the static drop on the
placed design of r04 (the place-and-route tool's own IR analysis, 286 mW
at TT from its default activity, VDD bumps on a 50 um pitch) gave 305 mV worst
and 64 mV average: straps without a bump above them were fed over the M2
rails alone.

The new grid draws an M8 line 0.2 um wide level with every rail across the
whole core, over a rail of its own supply only, with gaps where a stack of
the other supply lands on M8. The estimate on the same placement fell to
167 mV worst and 27 mV average with lines over the rows only. The macro grid
lost its M8 straps, so every stack from the macros' M4 stripes to M9 was made.

Those stacks took M6 tracks at every stripe under every M9 strap, and the
first global route failed with overflow near (206, 125) um, across the
columns under the link macros.

Fix: stacks on every second M4 stripe of each supply only (r08).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - placed
     - -42.7
     - -10,714
   * - clock tree
     - +1.5
     - 0
   * - global route
     - overflow
     -
