r04: LVT clock tree and incremental repair
==========================================

With both strips guided and the gather free, global routing finished without
overflow (345 gcell edges over the reduced capacity, none over the real one).
The LVT tree cut the insertion delay from about 500 to 320 to 360 ps. On the
global routes the register groups' mean clock arrivals spread from 382 to
409 ps, against 504 to 538 ps in r01, so the clock no longer sets the gather
path apart.

The worst paths left were the gather, pulled to the bottom end of the
channels by the late bank select (the select register sat in the east spine,
and its 2,300 loads were buffered in chains through the channels), the
calendar lookup into the descriptors and credits, and the RTL's own clock gate
and credit paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placed
     - -39.7
     - -11,658
     -
   * - clock tree
     - -9.6
     - -77
     - +5.4
   * - global route
     - -136.5
     - -239,185
     - +6.6
