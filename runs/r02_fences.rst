r02: placement regions as fences
================================

The first guided placement put the whole egress, including the gather
registers, into the east strip, the read registers into their channels, and
the 1,024 select flags into a box around the link macros.

The placer closes every region to all other cells, clock and repair buffers
included. With the two strips, six channels and the middle of the spine
closed, the remaining rows held 7,781 um2 for 8,130 um2 of cells and the
placement stopped. With the boxes cut down to their members' needs and each
region given the logic that only its registers read, placement finished, but
the select flags between the link macros made the middle of the spine
unroutable: global routing stopped with overflow, 395% of capacity near
(205, 149) um, and the successor flag read fell to -149 ps at placement.

Fix: regions guide the global placement only and are removed before repair,
the boxes stay small, and the select flags stay free.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - placed
     - -149.4
     - -126,036
   * - clock tree
     - -123.5
     - -194,903
   * - global route
     - overflow
     -
