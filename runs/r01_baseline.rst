r01: global route of the first flow
===================================

The first flow placed the synthesized netlist of 59,598 cells (NUM_CLIENTS 80)
without guidance, built an RVT clock tree and repaired after a full second
global route. It reached global routing without overflow but 106 ps short at
SS.

.. image:: r01_placed.png
   :width: 800

The placement picture shows the east strip nearly empty. The decoders and
response registers sat in the bank 3 field, the gather registers beside the
bank 3 channel, and the read registers of each macro up to 40 um below the
macro's pins.

Paths
-----

The worst path is a gather bit from the bank 3 read registers to the gather
register, which sat 3.8 um away but was reached over 176 um of wire through
the merge gate of banks 0 to 2 near bank 2::

    u_bank3.word_q[264]/QN          SDFHx1   3.0 fF   647.2
    rebuffer13433/Y                 INVx2   37.6 fF   763.9   slew 309
    rebuffer13434/Y                 INVx1   26.6 fF   997.6   slew 307
    _079115_/Y                      OA331x1  0.6 fF  1171.6
    _079116_/Y                      INVx1   16.6 fF  1332.5
    u_egress.s6_word[264]/D                          1343.5
    clock at launch 537.3 ps, at capture 478.8 ps     slack -105.9

The clock came 59 ps later to the channel registers than to the gather
registers, and weak cells drove wires of 100 um and more. The response
register of ``resp_data[503]`` sat 183 um from its pin (-95.1 ps), and the
select flags of the dequeue sat in the east end of the spine, 138 um from the
enqueue registers that write them (-78.2 ps, 62.6 ns of the total). The clock
gates of the descriptors (-92 ps) and the credit counters (-90 ps) are paths
of the RTL itself.

The clock tree had 12 levels of RVT buffers and about 500 ps of insertion
delay. Its group means spread from 504 to 538 ps on the global routes,
against 488 to 496 ps on the placement's estimate. After the setup and hold
repair the flow routed every net anew, which moved the wires that the repair
had been timed on: the repair's own figure of -36.5 ps became -105.9 ps.

Fixes taken into the next runs
------------------------------

* Guide the global placement: the input registers and encoders into the west
  strip, the decoders and response registers into the east strip, each read
  register beside its own macro's pins.
* Build the tree of LVT buffers, with a tighter skew bound.
* After each repair on global routes, route only the nets that the repair
  touched (incremental global routing).
* Repair slew and load with a 20% margin on the global routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - placed
     - -40.6
     - -2,021
   * - clock tree
     - -4.5
     - -23
   * - global route
     - -105.9
     - -136,478
