r06: calendar east of the link macros
=====================================

The calendar tables sat at the far west of the spine, pulled there by the
readback of the register file, 200 um from the descriptors and the dequeue
that read its lookup. A region east of the link macros moved them, with a tree
for the bank select built by place. The spine between the link macros and the
dequeue became the most crowded part of the die: global routing stopped with
overflow, 217% near (203, 165) um, and the placement was 118 ps short because
the lookup now had to reach the credits at the west end.

Fix: the calendar stays free. The select tree stays.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - placed
     - -117.7
     - -85,690
   * - clock tree
     - -102.1
     - -93,448
   * - global route
     - overflow
     -
