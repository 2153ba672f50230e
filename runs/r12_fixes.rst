r12: the fixes of the whole sign-off
====================================

The run took in the fixes that the whole sign-off of r11 asked of the layout
(r11_signoff.rst): a buffer at every port (584 inputs), repair of the scan
enable tree, hold in the shift mode repaired after the clock tree (-16.2 ps
before, +15.0 ps after, on estimated wires), 15 ps of hold in hand before
routing, and a cut pitch of 0.114 um in the macro stacks.

The router closed with no violation after the first call. The extracted
result missed setup by 27.8 ps. The ECO stage then swapped cells to faster
threshold flavours alone, which moves no pin, and reached -9.9 ps without
routing. Its following round found nothing more to change and, as the flow
then stood, routed the whole die again and stopped on the extraction of the
unfinished wires; the flavour swaps had already been written, and the round
now skips the reroute when it changes no cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - placed
     - +17.8
     - 0
     -
     -
   * - clock tree
     - +17.9
     - 0
     - +15.0
     -
   * - global route
     - -80.8
     - -961
     - +6.1
     -
   * - detailed route, extracted
     - -27.8
     -
     - +7.0
     - 0
   * - flavour swaps
     - -9.9
     - -46.8
     - +7.0
     - 0

The flow's own drop estimate on this layout (make ir) read 8.05% on VDD and
11.98% on VSS against 3%.
