r08: macro stacks on every second stripe
========================================

With the macros' stacks on every second M4 stripe of each supply, global
routing finished without overflow (1,963 gcell edges over the reduced
capacity, none over the real one). The select tree by place, the guided
strips and the read registers beside their macros show in the picture.

.. image:: r08_placed.png
   :width: 800

The clock tree stage met timing on estimated wires (WNS +2.6 ps, TNS 0), and
the first global route read -250.7 ps. The gap lies in wires: on the same
database a descriptor read path that meets by 83 ps on the placement's
estimate misses by 116 ps on the global routes, where an AND5x1 drives 18 fF
and its buffer 21 fF over detours in the spine. The repair on global routes
stopped at -139.3 ps and -74.5 ns, leaving most ends because the worst one
missed by more than 4% of the period.

A repair of this database with a price of 20% of area for each percent of
period (the die keeps about 15,000 um2 free) and closing of the ends within
reach gave -94.8 ps and -47.6 ns. Evening out the clock tree on the global
routes then cut the estimated clock skew from 74 to 65 ps and the WNS by
another 11 ps. Both went into the flow as settings of the place-and-route
tool (tools/hooks).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placed
     - -171.1
     - -69,446
     -
   * - clock tree
     - +2.6
     - 0
     - +5.0
   * - global route
     - -139.3
     - -74,540
     - +6.1
   * - global route, repair at 20% area a percent
     - -94.8
     - -47,570
     - +6.1
